// Clock gate, one ICG cell
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_en,
  output wire gated_clk
);

  // RVT cell on purpose, the approved list has no SLVT clock gates
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gated_clk)
  );

endmodule
