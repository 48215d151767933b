// Beat assembly of one port. Data tokens fill a 256-bit beat a dword at a
// time, and the beat is offered once the next token shows whether it is the
// last of its line. Frame and dropped-line tokens are offered as they are. On
// the cycle the output takes a full beat, the token behind it starts the next.
module csi_beat_builder (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_en,
  input  wire         token_valid,
  input  wire [1:0]   token_type,
  input  wire [1:0]   token_item,
  input  wire [1:0]   token_channel,
  input  wire [63:0]  token_data,
  input  wire [1:0]   token_dwords,
  input  wire [2:0]   token_tail,
  input  wire [7:0]   token_flags,
  input  wire [16:0]  token_number,
  output reg          token_pop,
  output wire         token_placed,
  output wire         offer_valid,
  output reg  [1:0]   offer_kind,
  output reg  [1:0]   offer_channel,
  output wire [255:0] offer_data,
  output reg  [5:0]   offer_bytes,
  output wire         offer_first,
  output wire         offer_last,
  output reg  [16:0]  offer_number,
  output reg  [7:0]   offer_flags,
  input  wire         offer_taken
);

  localparam [1:0] TOKEN_DATA = 2'd0;
  localparam [1:0] TOKEN_END = 2'd1;
  localparam [1:0] TOKEN_START = 2'd2;
  localparam [1:0] TOKEN_ITEM = 2'd3;

  localparam [1:0] ITEM_BEAT = 2'd0;
  localparam [1:0] ITEM_DROPPED = 2'd3;

  reg  [3:0]  fill;
  reg  [2:0]  tail;
  reg         first;
  reg  [1:0]  line_channel;
  reg  [16:0] line_bytes;
  wire [255:0] assembly;

  wire head_data;
  wire head_end;
  wire head_start;
  wire head_item;
  wire full;
  wire wrap;
  wire offer_full_beat;
  wire offer_last_beat;
  wire offer_dropped;

  assign head_data = token_valid && token_type == TOKEN_DATA;
  assign head_end = token_valid && token_type == TOKEN_END;
  assign head_start = token_valid && token_type == TOKEN_START;
  assign head_item = token_valid && token_type == TOKEN_ITEM;
  assign full = fill[3];

  // Seven dwords and a token of two: the first completes the beat
  assign wrap = fill == 4'd7 && token_dwords == 2'd2;

  // Offer
  assign offer_full_beat = head_data && (full || wrap);
  assign offer_last_beat = head_end && fill != 4'd0;
  assign offer_dropped = head_end && fill == 4'd0;
  assign offer_valid = offer_full_beat || offer_last_beat || offer_dropped || head_item;
  assign offer_first = first;
  assign offer_last = offer_last_beat;
  assign offer_data = {wrap ? token_data[31:0] : assembly[255:224], assembly[223:0]};

  always @(*) begin
    offer_kind = ITEM_BEAT;
    offer_channel = line_channel;
    offer_bytes = {fill[2:0] - 3'd1, 2'b00} + {3'd0, tail};
    offer_number = line_bytes;
    offer_flags = token_flags;
    if (offer_full_beat)
      offer_bytes = 6'd32;
    if (offer_dropped) begin
      offer_kind = ITEM_DROPPED;
      offer_bytes = 6'd0;
    end
    if (head_item) begin
      offer_kind = token_item;
      offer_channel = token_channel;
      offer_bytes = 6'd0;
      offer_number = token_number;
    end
  end

  // Placement
  wire place_here;
  wire place_after_full;
  wire place_after_wrap;
  wire two;

  assign place_here = head_data && !full && !wrap;
  assign place_after_full = head_data && full && offer_taken;
  assign place_after_wrap = head_data && wrap && offer_taken;
  assign two = token_dwords == 2'd2;

  // Tokens that leave without the output, which the entry stage may count on
  // without waiting for pk_ready
  assign token_placed = place_here || head_start;

  always @(*) begin
    token_pop = 1'b0;
    if (head_data)
      token_pop = place_here || offer_taken;
    if (head_end || head_item)
      token_pop = offer_taken;
    if (head_start)
      token_pop = 1'b1;
  end

  genvar position;
  generate
    for (position = 0; position < 8; position = position + 1) begin : g_dword
      wire       first_here;
      wire       second_here;
      wire       dword_clk;
      reg [31:0] dword;

      assign first_here = (place_here && fill[2:0] == position) || (place_after_full && position == 0);
      assign second_here = (place_here && two && fill[2:0] + 3'd1 == position)
                         || (place_after_full && two && position == 1)
                         || (place_after_wrap && position == 0);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (first_here || second_here),
        .test_en   (test_en),
        .gated_clk (dword_clk)
      );

      always @(posedge dword_clk) begin
        dword <= second_here ? token_data[63:32] : token_data[31:0];
      end

      assign assembly[32*position +: 32] = dword;
    end
  endgenerate

  // Line state
  always @(posedge clk) begin
    if (reset) begin
      fill <= 4'd0;
      first <= 1'b0;
    end else begin
      if (place_here)
        fill <= fill + {2'd0, token_dwords};
      if (place_after_full)
        fill <= {2'd0, token_dwords};
      if (place_after_wrap)
        fill <= 4'd1;
      if (head_end && offer_taken)
        fill <= 4'd0;
      if (place_after_full || place_after_wrap)
        first <= 1'b0;
      if (head_start)
        first <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (place_here || place_after_full || place_after_wrap)
      tail <= token_tail;
    if (head_start) begin
      line_channel <= token_channel;
      line_bytes <= token_number;
    end
  end

endmodule
