// Round robin over the streams' ready chunks and the shared descriptor-read turn
module egress_arbiter #(
  parameter WIDTH = 17
) (
  input  wire             clk,
  input  wire             reset,
  input  wire             advance,
  input  wire [WIDTH-1:0] request,
  output wire [WIDTH-1:0] grant
);

  localparam [WIDTH-1:0] ONE = 1;

  // Last winner, one-hot; the turn goes to the next request above it
  reg  [WIDTH-1:0] last;

  wire [WIDTH-1:0] upper = request & ~((last << 1) - ONE);
  wire [WIDTH-1:0] upper_first = upper & (~upper + ONE);
  wire [WIDTH-1:0] any_first = request & (~request + ONE);

  assign grant = (|upper) ? upper_first : any_first;

  always @(posedge clk) begin
    if (reset)
      last <= {WIDTH{1'b0}};
    else if (advance & (|request))
      last <= grant;
  end

endmodule
