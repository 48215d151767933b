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

  // The gate opens only for a reset, a clear or a counted event, so the
  // increment needs no enable. A clear and an event together leave one.
  always @(posedge count_clk) begin
    if (zero)
      count <= {15'd0, event_in & ~reset};
    else
      count <= count + 16'd1;
  end

endmodule
