// Bank write arbitration: per bank, a beat that already waited goes first,
// then the lowest packer. With at most three packers no two waiting beats
// can differ in age, so one waiting bit orders them by age.
module wcb_write_arbiter #(
  parameter PACKERS = 2
) (
  input  wire [PACKERS-1:0] request,
  input  wire [PACKERS-1:0] waiting,
  input  wire [PACKERS-1:0] bank,
  output wire [PACKERS-1:0] grant
);

  localparam [PACKERS-1:0] ONE = 1;

  wire [PACKERS-1:0] bank0 = request & ~bank;
  wire [PACKERS-1:0] bank1 = request & bank;
  wire [PACKERS-1:0] bank0_old = bank0 & waiting;
  wire [PACKERS-1:0] bank1_old = bank1 & waiting;

  wire [PACKERS-1:0] bank0_pick = (|bank0_old) ? (bank0_old & (~bank0_old + ONE)) : (bank0 & (~bank0 + ONE));
  wire [PACKERS-1:0] bank1_pick = (|bank1_old) ? (bank1_old & (~bank1_old + ONE)) : (bank1 & (~bank1 + ONE));

  assign grant = bank0_pick | bank1_pick;

endmodule
