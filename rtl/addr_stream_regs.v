// Per-stream stride, record counts and frame identity, in clock-gated flops
module addr_stream_regs #(
  parameter STREAMS = 16
) (
  input  wire                  clk,
  input  wire                  test_en,
  input  wire [STREAMS-1:0]    write_select,
  input  wire [STREAMS-1:0]    stride_select,
  input  wire [STREAMS-1:0]    count_select,
  input  wire                  stride_write,
  input  wire [STREAMS*27-1:0] stride_in,
  input  wire                  count_write,
  input  wire [99:0]           count_in,
  input  wire                  frame_write,
  input  wire [31:0]           frame_in,
  input  wire [STREAMS-1:0]    status_select,
  input  wire                  status_write,
  input  wire [63:5]           status_in,
  output reg  [26:0]           stride_out,
  output reg  [99:0]           count_out,
  output reg  [31:0]           frame_out,
  output reg  [63:5]           status_out
);

  wire [STREAMS*27-1:0]  stride_all;
  wire [STREAMS*100-1:0] count_all;
  wire [STREAMS*32-1:0]  frame_all;
  wire [STREAMS*59-1:0]  status_all;

  genvar s;
  generate
    for (s = 0; s < STREAMS; s = s + 1) begin : lane
      wire       stride_clk;
      wire       count_clk;
      reg [26:0] stride;
      reg [99:0] count;

      // Stride, sampled from the stream's own register at frame start
      clock_gate u_stride_gate (
        .clk       (clk),
        .enable    (stride_write & write_select[s]),
        .test_en   (test_en),
        .gated_clk (stride_clk)
      );

      always @(posedge stride_clk) begin
        stride <= stride_in[s*27 +: 27];
      end

      // Lines written, bytes written, lines dropped, line flags
      clock_gate u_count_gate (
        .clk       (clk),
        .enable    (count_write & write_select[s]),
        .test_en   (test_en),
        .gated_clk (count_clk)
      );

      always @(posedge count_clk) begin
        count <= count_in;
      end

      // Frame number and descriptor index, written at the binding
      wire        frame_clk;
      reg  [31:0] frame;

      clock_gate u_frame_gate (
        .clk       (clk),
        .enable    (frame_write & write_select[s]),
        .test_en   (test_en),
        .gated_clk (frame_clk)
      );

      always @(posedge frame_clk) begin
        frame <= frame_in;
      end

      // Status record address, two cycles after the binding
      wire        status_clk;
      reg  [63:5] status;

      clock_gate u_status_gate (
        .clk       (clk),
        .enable    (status_write & status_select[s]),
        .test_en   (test_en),
        .gated_clk (status_clk)
      );

      always @(posedge status_clk) begin
        status <= status_in;
      end

      assign stride_all[s*27 +: 27] = stride;
      assign count_all[s*100 +: 100] = count;
      assign frame_all[s*32 +: 32] = frame;
      assign status_all[s*59 +: 59] = status;
    end
  endgenerate

  // Read by one-hot selects, the frame and status flops by the counts' select
  integer i;

  always @(*) begin
    stride_out = 27'd0;
    count_out = 100'd0;
    frame_out = 32'd0;
    status_out = 59'd0;
    for (i = 0; i < STREAMS; i = i + 1) begin
      stride_out = stride_out | (stride_all[i*27 +: 27] & {27{stride_select[i]}});
      count_out = count_out | (count_all[i*100 +: 100] & {100{count_select[i]}});
      frame_out = frame_out | (frame_all[i*32 +: 32] & {32{count_select[i]}});
      status_out = status_out | (status_all[i*59 +: 59] & {59{count_select[i]}});
    end
  end

endmodule
