// Test-mode reset bypass, one AO22 cell
module reset_mux (
  input  wire test_mode,
  input  wire test_reset,
  input  wire functional_reset,
  output wire reset
);

  wire functional;

  assign functional = ~test_mode;

  // An instance rather than a conditional, so that synthesis cannot fold the
  // port reset into the logic behind it. Folded, the port reached thousands
  // of clock-gate enables in the functional mode, where test_mode = 0 no
  // longer blocked it.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (test_reset),
    .A2 (test_mode),
    .B1 (functional_reset),
    .B2 (functional),
    .Y  (reset)
  );

endmodule
