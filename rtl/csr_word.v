// Register word with one clock gate for each byte lane that it holds
module csr_word #(
  parameter MSB = 31,
  parameter LSB = 0
) (
  input  wire               clk,
  input  wire               reset,
  input  wire               test_en,
  input  wire               write,
  input  wire [MSB/8:LSB/8] strobe,
  input  wire [MSB:LSB]     data,
  output wire [MSB:LSB]     value
);

  // The caller holds data at zero in reset, so reset only opens the gates
  genvar lane;
  generate
    for (lane = LSB / 8; lane <= MSB / 8; lane = lane + 1) begin : byte_lane
      localparam LOW = (lane * 8 > LSB) ? lane * 8 : LSB;
      localparam HIGH = (lane * 8 + 7 < MSB) ? lane * 8 + 7 : MSB;
      wire           lane_clk;
      reg [HIGH:LOW] bits;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | (write & strobe[lane])),
        .test_en   (test_en),
        .gated_clk (lane_clk)
      );

      always @(posedge lane_clk) begin
        bits <= data[HIGH:LOW];
      end

      assign value[HIGH:LOW] = bits;
    end
  endgenerate

endmodule
