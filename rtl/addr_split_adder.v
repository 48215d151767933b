// Address sum split at the 4 KB boundary, low part first
module addr_split_adder (
  input  wire        clk,
  input  wire [63:5] base,
  input  wire [31:5] addend,
  output wire [63:5] sum
);

  reg [11:5]  low_sum;
  reg         low_carry;
  reg [63:12] base_high;
  reg [31:12] addend_high;

  // Low 12 bits, registered with the high operands. The stage runs every
  // cycle, so the caller holds its operands for two cycles.
  always @(posedge clk) begin
    {low_carry, low_sum} <= {1'b0, base[11:5]} + {1'b0, addend[11:5]};
    base_high <= base[63:12];
    addend_high <= addend[31:12];
  end

  // High 52 bits in the next cycle, with the whole high part of the addend
  assign sum[63:12] = base_high + {32'd0, addend_high} + {51'd0, low_carry};
  assign sum[11:5] = low_sum;

endmodule
