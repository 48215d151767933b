// Stream context memory, two 32x46 register files side by side
module ctx_ram (
  input  wire        clk,
  input  wire        test_en,
  input  wire        wr_en,
  input  wire [4:0]  wr_addr,
  input  wire [91:0] wr_data,
  input  wire        rd_en,
  input  wire [4:0]  rd_addr,
  output wire [91:0] rd_data
);

  wire write_clk;
  wire read_clk;

  // Macro clocks, running only in access cycles to save the macros' clock energy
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

  fakeregfile_32x46 u_macro_low (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[45:0]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[45:0])
  );

  fakeregfile_32x46 u_macro_high (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[91:46]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[91:46])
  );

endmodule
