// The SRAM macros as empty boxes: the proofs cut them at their pins
(* blackbox *)
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out
);
endmodule

(* blackbox *)
module fakeregfile_32x46 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output wire [45:0] rdata_out
);
endmodule

(* blackbox *)
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
endmodule
