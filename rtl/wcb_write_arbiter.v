// Bank write arbitration: per bank, a frame record goes first, then a beat
// that waited two cycles, then one that waited one, then the lowest packer.
// With at most three packers and records to a bank at least three cycles
// apart, beats of one such class have the same age, so the two bits order
// them by age.
module wcb_write_arbiter #(
  parameter PACKERS = 2
) (
  input  wire [PACKERS-1:0] request,
  input  wire [PACKERS-1:0] waiting,
  input  wire [PACKERS-1:0] late,
  input  wire [PACKERS-1:0] bank,
  input  wire [1:0]         taken,
  output wire [PACKERS-1:0] grant
);

  localparam [PACKERS-1:0] ONE = 1;

  wire [PACKERS-1:0] bank0 = request & ~bank;
  wire [PACKERS-1:0] bank1 = request & bank;
  wire [PACKERS-1:0] bank0_late = bank0 & late;
  wire [PACKERS-1:0] bank1_late = bank1 & late;
  wire [PACKERS-1:0] bank0_old = (|bank0_late) ? bank0_late : (bank0 & waiting);
  wire [PACKERS-1:0] bank1_old = (|bank1_late) ? bank1_late : (bank1 & waiting);

  wire [PACKERS-1:0] bank0_pick = (|bank0_old) ? (bank0_old & (~bank0_old + ONE)) : (bank0 & (~bank0 + ONE));
  wire [PACKERS-1:0] bank1_pick = (|bank1_old) ? (bank1_old & (~bank1_old + ONE)) : (bank1 & (~bank1 + ONE));

  // The record's bank is masked last, since taken comes late in the cycle
  assign grant = (bank0_pick & {PACKERS{~taken[0]}}) | (bank1_pick & {PACKERS{~taken[1]}});

endmodule
