// Buffer read port: bank select and write-stage forwarding into the output register
module wcb_read_port #(
  parameter PACKERS = 2
) (
  input  wire                   clk,
  input  wire                   reset,
  input  wire                   rd_valid,
  input  wire [4:0]             rd_entry,
  input  wire [2:0]             rd_beat,
  input  wire [255:0]           bank0_data,
  input  wire [255:0]           bank1_data,
  input  wire [PACKERS-1:0]     forward_valid,
  input  wire [PACKERS*8-1:0]   forward_index,
  input  wire [PACKERS*256-1:0] forward_data,
  output reg  [255:0]           rd_data
);

  integer k;

  // Read index, held while the macros answer
  reg          read_valid;
  reg  [7:0]   read_index;

  always @(posedge clk) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= rd_valid;
  end

  always @(posedge clk) begin
    read_index <= {rd_entry, rd_beat};
  end

  // Index compare against the write stages
  reg  [PACKERS-1:0] hit;

  always @* begin
    for (k = 0; k < PACKERS; k = k + 1)
      hit[k] = read_valid & forward_valid[k] & (forward_index[8*k +: 8] == read_index);
  end

  wire         forwarded = |hit;
  wire         bank0_select = read_valid & ~read_index[3] & ~forwarded;
  wire         bank1_select = read_valid & read_index[3] & ~forwarded;

  // The selects are one-hot, so each bit is a flat AND-OR: AOI22 pairs
  // joined by a NAND2, with no wide mux cell.
  reg  [255:0] forward_pick;

  always @* begin
    forward_pick = 256'd0;
    for (k = 0; k < PACKERS; k = k + 1)
      forward_pick = forward_pick | (forward_data[256*k +: 256] & {256{hit[k]}});
  end

  wire [255:0] bank_pick = (bank0_data & {256{bank0_select}}) | (bank1_data & {256{bank1_select}});

  always @(posedge clk) begin
    rd_data <= bank_pick | forward_pick;
  end

endmodule
