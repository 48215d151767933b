// Per-stream stride and record counts, in clock-gated flops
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
  output reg  [26:0]           stride_out,
  output reg  [99:0]           count_out
);

  wire [STREAMS*27-1:0]  stride_all;
  wire [STREAMS*100-1:0] count_all;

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

      assign stride_all[s*27 +: 27] = stride;
      assign count_all[s*100 +: 100] = count;
    end
  endgenerate

  // Read by one-hot selects
  integer i;

  always @(*) begin
    stride_out = 27'd0;
    count_out = 100'd0;
    for (i = 0; i < STREAMS; i = i + 1) begin
      stride_out = stride_out | (stride_all[i*27 +: 27] & {27{stride_select[i]}});
      count_out = count_out | (count_all[i*100 +: 100] & {100{count_select[i]}});
    end
  end

endmodule
