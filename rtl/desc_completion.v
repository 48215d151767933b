// Completion path of the descriptor engine. Each beat from the fabric is
// registered at the port. In the next cycle a header looks up its tag, and a
// data beat takes its RAM address from the header's entry and advances it.
// The descriptor is written into the RAM in the cycle after that. A tag
// enters the table when egress takes its read, and leaves it with the last
// descriptor that the read asked for.
module desc_completion (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_en,

  // Completions from the fabric
  input  wire         fab_rx_valid,
  input  wire         fab_rx_sop,
  input  wire         fab_rx_eop,
  input  wire [127:0] fab_rx_data,

  // A read that egress has just taken
  input  wire         enter_valid,
  input  wire [4:0]   enter_tag,
  input  wire [3:0]   enter_stream,
  input  wire [2:0]   enter_slot,
  input  wire [2:0]   enter_count,

  // Read taken by egress and still waiting there for its credit
  input  wire         read_waiting,
  input  wire [4:0]   read_waiting_tag,

  // Tag table state
  output reg  [31:0]  tag_busy,
  output wire         retire_valid,
  output wire [3:0]   retire_stream,

  // An error completion stops its stream one cycle after the lookup
  output reg          halt_valid,
  output reg  [3:0]   halt_stream,

  // Descriptor RAM write
  output reg          write_valid,
  output reg  [3:0]   write_stream,
  output reg  [2:0]   write_slot,
  output reg  [127:0] write_data,

  output reg          ev_bad_completion
);

  integer t;
  genvar  g;

  // Input register at the east edge
  reg          rx_valid;
  reg          rx_sop;
  reg          rx_eop;
  reg  [127:0] rx_data;
  wire         rx_clk;

  clock_gate u_rx_gate (
    .clk       (clk),
    .enable    (fab_rx_valid),
    .test_en   (test_en),
    .gated_clk (rx_clk)
  );

  always @(posedge clk) begin
    if (reset)
      rx_valid <= 1'b0;
    else
      rx_valid <= fab_rx_valid;
  end

  always @(posedge rx_clk) begin
    rx_sop <= fab_rx_sop;
    rx_eop <= fab_rx_eop;
    rx_data <= fab_rx_data;
  end

  // Header fields
  wire [7:0] header_tag = rx_data[25:18];
  wire [2:0] header_status = rx_data[41:39];
  wire       header = rx_valid & rx_sop;
  wire       beat = rx_valid & ~rx_sop;

  // Tag table
  wire [32*4-1:0] tag_stream;
  wire [32*3-1:0] tag_slot;
  wire [32*3-1:0] tag_left;

  // Open completion
  reg        open;
  reg        failed;
  reg  [4:0] open_tag;
  reg  [3:0] open_stream;
  reg  [2:0] open_slot;
  reg  [2:0] open_left;

  // Lookup
  wire [4:0] lookup_tag = header_tag[4:0];
  // A read that still waits in egress has not left, so a completion for its
  // tag is a stray and must not take the read's place in the table. The tag
  // is compared as the header enters, which keeps the compare off the table
  // lookup. A stray in the very cycle that egress takes the read is missed.
  reg        stray;

  always @(posedge clk) begin
    stray <= read_waiting & (fab_rx_data[22:18] == read_waiting_tag);
  end

  wire       known = (header_tag[7:5] == 3'd0) & tag_busy[lookup_tag] & ~stray;
  wire [3:0] lookup_stream = tag_stream[lookup_tag*4 +: 4];
  wire [2:0] lookup_slot = tag_slot[lookup_tag*3 +: 3];
  wire [2:0] lookup_left = tag_left[lookup_tag*3 +: 3];

  wire       descriptor = beat & open;
  wire       last = open_left == 3'd1;

  assign retire_valid = descriptor & last;
  assign retire_stream = open_stream;

  always @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      halt_valid <= 1'b0;
      ev_bad_completion <= 1'b0;
    end else begin
      halt_valid <= header & known & (header_status != 3'd0);
      ev_bad_completion <= header & ~known;
      if (header)
        open <= known & ~rx_eop;
      else if (descriptor & (last | rx_eop))
        open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (header) begin
      halt_stream <= lookup_stream;
      failed <= header_status != 3'd0;
      open_tag <= lookup_tag;
      open_stream <= lookup_stream;
      open_slot <= lookup_slot;
      open_left <= lookup_left;
    end else if (descriptor) begin
      open_slot <= open_slot + 3'd1;
      open_left <= open_left - 3'd1;
    end
  end

  // Busy bits
  always @(posedge clk) begin
    if (reset) begin
      tag_busy <= 32'd0;
    end else begin
      for (t = 0; t < 32; t = t + 1) begin
        if (enter_valid & (enter_tag == t[4:0]))
          tag_busy[t] <= 1'b1;
        else if (retire_valid & (open_tag == t[4:0]))
          tag_busy[t] <= 1'b0;
      end
    end
  end

  // Entries, each written when its read is taken and at each of its descriptors
  generate
    for (g = 0; g < 32; g = g + 1) begin : g_entry
      localparam [4:0] TAG = g;
      wire entry_enter = enter_valid & (enter_tag == TAG);
      wire entry_step = descriptor & (open_tag == TAG);
      wire entry_clk;
      reg  [3:0] stream;
      reg  [2:0] slot;
      reg  [2:0] left;

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_enter | entry_step),
        .test_en   (test_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (entry_enter) begin
          stream <= enter_stream;
          slot <= enter_slot;
          left <= enter_count;
        end else begin
          slot <= open_slot + 3'd1;
          left <= open_left - 3'd1;
        end
      end

      assign tag_stream[g*4 +: 4] = stream;
      assign tag_slot[g*3 +: 3] = slot;
      assign tag_left[g*3 +: 3] = left;
    end
  endgenerate

  // Write stage
  wire write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (descriptor),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= descriptor & ~failed;
  end

  always @(posedge write_clk) begin
    write_stream <= open_stream;
    write_slot <= open_slot;
    write_data <= rx_data;
  end

endmodule
