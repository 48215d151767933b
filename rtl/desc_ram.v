// Descriptor memory, two 128x64 single-port macros side by side
module desc_ram (
  input  wire         clk,
  input  wire         test_en,
  input  wire         en,
  input  wire         we,
  input  wire [6:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire macro_clk;

  // Macro clock, running only in access cycles to save the macros' clock energy
  clock_gate u_gate (
    .clk       (clk),
    .enable    (en),
    .test_en   (test_en),
    .gated_clk (macro_clk)
  );

  fakeram7_128x64 u_macro_low (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram7_128x64 u_macro_high (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
