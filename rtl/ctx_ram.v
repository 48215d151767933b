// Stream context memory, two 32x46 register files side by side
module ctx_ram (
  input  wire        clk,
  input  wire        wr_en,
  input  wire [4:0]  wr_addr,
  input  wire [91:0] wr_data,
  input  wire        rd_en,
  input  wire [4:0]  rd_addr,
  output wire [91:0] rd_data
);

  fakeregfile_32x46 u_macro_low (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[45:0]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[45:0])
  );

  fakeregfile_32x46 u_macro_high (
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data[91:46]),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data[91:46])
  );

endmodule
