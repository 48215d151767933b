// Simulation model of the 128x64 single-port SRAM macro, from its Liberty pins
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  // A write leaves rd_out holding the last read
  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
