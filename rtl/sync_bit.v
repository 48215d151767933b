// Two-flop synchronizer for a single level
module sync_bit #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] stage;

  always @(posedge clk) begin
    stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
