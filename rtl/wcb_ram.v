// Write-combining buffer lane, one 128x64 register file
module wcb_ram (
  input  wire        clk,
  input  wire        test_en,
  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data
);

  wire write_clk;
  wire read_clk;

  // Macro clocks
  // Every macro clock edge costs the same energy, access or not, so each
  // port's clock runs only in the cycles that it reads or writes.
  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_en),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rd_en),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data)
  );

endmodule
