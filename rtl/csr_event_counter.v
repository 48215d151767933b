// Event counter, 16 bits, wrapping or saturating
module csr_event_counter #(
  parameter SATURATE = 1
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_en,
  input  wire        clear,
  input  wire        event_in,
  output reg  [15:0] count
);

  wire full = (SATURATE != 0) & (count == 16'hffff);
  wire zero = reset | clear;
  wire count_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (zero | (event_in & ~full)),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  // A clear and an event in one cycle leave a count of one
  always @(posedge count_clk) begin
    if (reset)
      count <= 16'd0;
    else
      count <= (clear ? 16'd0 : count) + {15'd0, event_in & ~full};
  end

endmodule
