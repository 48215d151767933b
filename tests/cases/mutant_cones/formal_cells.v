// Zero-delay models of the kit cells that the RTL instantiates, for the
// proofs only. The clock gate holds its enable while the clock is low.
module AO22x1_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  always @* begin
    if (!CLK)
      open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
