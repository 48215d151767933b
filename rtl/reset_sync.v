// Reset synchronizer, both edges taken on clk
module reset_sync (
  input  wire clk,
  input  wire reset_in,
  input  wire test_mode,
  output wire reset_out
);

  reg [1:0] stage;

  // No ASAP7 scan flop has an asynchronous set, so the assertion is sampled
  // like the release. The reset reaches the logic two edges late.
  always @(posedge clk) begin
    stage <= {stage[0], reset_in};
  end

  reset_mux u_test_mux (
    .test_mode        (test_mode),
    .test_reset       (reset_in),
    .functional_reset (stage[1]),
    .reset            (reset_out)
  );

endmodule
