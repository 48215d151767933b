// Divide-by-two clock with a test bypass
module clock_divider (
  input  wire clk,
  input  wire reset,
  input  wire test_mode,
  output wire clk_out
);

  reg  divided;
  wire functional;

  always @(posedge clk) begin
    if (reset)
      divided <= 1'b0;
    else
      divided <= ~divided;
  end

  assign functional = ~test_mode;

  // Test mux from an AO22 instance because the kit has no mux cell.
  // test_mode is static, so the select never switches while clk runs.
  AO22x2_ASAP7_75t_R u_test_mux (
    .A1 (divided),
    .A2 (functional),
    .B1 (clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
