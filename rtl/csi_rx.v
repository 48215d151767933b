// Receive front end of one camera port. Words are registered at the pins and
// parsed into header, payload and end candidates while the header ECC and the
// payload CRC are checked, and a writer stage puts the candidates into the
// receive FIFO. A full FIFO cuts the open packet short with an overflow end,
// for which one entry is always kept free, or drops a whole packet, which the
// next header written then counts (up to 127 in a row). After a receive reset
// a close marker goes into the FIFO behind what was received before it, and a
// drop count with no header to carry it is sent in a short entry of its own.
// A packet that the reset cut is ended before the marker. A packet starts
// only at a word with csi_sop set, and such a word inside a long packet ends
// that packet as cut, with a CRC error, since its CRC never came.
module csi_rx (
  input  wire        clk,
  input  wire        reset,
  input  wire        core_reset_rx,
  input  wire [31:0] csi_data,
  input  wire        csi_valid,
  input  wire        csi_sop,
  output reg         wr_valid,
  output reg  [1:0]  wr_kind,
  output reg  [2:0]  wr_bytes,
  output reg  [31:0] wr_data,
  input  wire [3:0]  wr_free
);

  localparam [1:0] KIND_HEADER = 2'd0;
  localparam [1:0] KIND_PAYLOAD = 2'd1;
  localparam [1:0] KIND_END = 2'd2;
  localparam [1:0] KIND_SHORT = 2'd3;

  // Pin registers
  // They run through the reset, which only holds the parser, so that the
  // parser sees the real line as the reset ends.
  reg        word_valid;
  reg        word_sop;
  reg [31:0] word_data;

  always @(posedge clk) begin
    word_valid <= csi_valid;
    word_sop <= csi_sop;
    word_data <= csi_data;
  end

  // Header check
  wire [23:0] header_fixed;
  wire        header_corrected;
  wire        header_double;
  wire        long_packet;

  csi_ecc u_ecc (
    .header        (word_data),
    .fixed         (header_fixed),
    .corrected     (header_corrected),
    .uncorrectable (header_double)
  );

  assign long_packet = |header_fixed[5:4];

  // Word roles
  reg         payload_open;
  wire        packet_start;
  wire        payload_word;
  wire        early_start;

  assign packet_start = word_valid && word_sop;
  assign payload_word = word_valid && !word_sop && payload_open;
  assign early_start = packet_start && payload_open;

  // Payload and CRC bytes of this word
  reg  [15:0] payload_left;
  reg  [1:0]  crc_left;
  reg  [15:0] crc_value;
  reg  [7:0]  crc_low;
  wire [2:0]  payload_count;
  reg  [1:0]  crc_count;
  wire        packet_done;
  wire [15:0] crc_next;
  reg  [31:0] payload_data;
  reg  [15:0] crc_received;

  assign payload_count = (payload_left[15:2] != 14'd0) ? 3'd4 : {1'b0, payload_left[1:0]};

  always @(*) begin
    case (payload_count)
      3'd4:    crc_count = 2'd0;
      3'd3:    crc_count = 2'd1;
      default: crc_count = crc_left;
    endcase
  end

  assign packet_done = crc_count == crc_left;

  csi_crc16 u_crc (
    .crc_in  (crc_value),
    .data    (word_data),
    .count   (payload_count),
    .crc_out (crc_next)
  );

  always @(*) begin
    case (payload_count)
      3'd1:    payload_data = {24'd0, word_data[7:0]};
      3'd2:    payload_data = {16'd0, word_data[15:0]};
      3'd3:    payload_data = {8'd0, word_data[23:0]};
      3'd4:    payload_data = word_data;
      default: payload_data = 32'd0;
    endcase
  end

  // The CRC follows the payload directly, so its low byte can end one word
  // and its high byte start the next
  always @(*) begin
    case (payload_count)
      3'd0:    crc_received = (crc_left == 2'd1) ? {word_data[7:0], crc_low} : word_data[15:0];
      3'd1:    crc_received = word_data[23:8];
      3'd2:    crc_received = word_data[31:16];
      default: crc_received = {word_data[7:0], crc_low};
    endcase
  end

  // Parser
  reg        candidate_valid;
  reg [1:0]  candidate_kind;
  reg        candidate_last;
  reg [2:0]  candidate_bytes;
  reg [31:0] candidate_data;
  reg [15:0] candidate_crc;
  reg [15:0] candidate_crc_received;

  // Words with no start flag outside a long packet are passed by. These are
  // the rest of a packet whose header had a double error, a packet still
  // running as the reset ends, and stray words after an end.
  always @(posedge clk) begin
    if (reset) begin
      payload_open <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= packet_start || payload_word;
      if (packet_start)
        payload_open <= long_packet && !header_double;
      else if (payload_word && packet_done)
        payload_open <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (packet_start) begin
      payload_left <= header_fixed[23:8];
      crc_left <= 2'd2;
      crc_value <= 16'hFFFF;
    end
    if (payload_word) begin
      payload_left <= payload_left - {13'd0, payload_count};
      crc_left <= crc_left - crc_count;
      crc_value <= crc_next;
    end
    if (payload_word && payload_count == 3'd3)
      crc_low <= word_data[31:24];
  end

  always @(posedge clk) begin
    if (packet_start) begin
      candidate_kind <= (long_packet && !header_double) ? KIND_HEADER : KIND_SHORT;
      candidate_last <= 1'b0;
      candidate_bytes <= 3'd0;
      candidate_data <= {6'd0, header_double, header_corrected, header_fixed};
    end
    if (payload_word) begin
      candidate_kind <= (payload_count == 3'd0) ? KIND_END : KIND_PAYLOAD;
      candidate_last <= packet_done;
      candidate_bytes <= payload_count;
      candidate_data <= payload_data;
      candidate_crc <= crc_next;
      candidate_crc_received <= crc_received;
    end
  end

  // Writer
  reg        skip;
  reg        in_packet;
  reg  [6:0] dropped_count;
  // Kept as nets, so that a metal-only change finds them in the layout
  (* keep *) wire live;
  wire       crc_error;
  (* keep *) wire room_for_two;
  (* keep *) wire room_for_one;
  (* keep *) wire is_header;
  wire       candidate_ends;
  (* keep *) wire room_fits;
  (* keep *) wire header_fits;
  wire       cut;
  wire       start_cut;
  (* keep *) wire normal_write;
  reg        reset_seen;
  reg        cut_owed;
  reg        close_owed;
  (* keep *) wire count_owed;
  (* keep *) wire special_write;

  assign live = candidate_valid && !core_reset_rx;
  assign crc_error = candidate_crc != candidate_crc_received;
  assign room_for_two = wr_free[3:1] != 3'd0;
  assign room_for_one = wr_free != 4'd0;
  assign is_header = candidate_kind == KIND_HEADER || candidate_kind == KIND_SHORT;
  assign candidate_ends = candidate_kind == KIND_END || (candidate_kind == KIND_PAYLOAD && candidate_last);

  // A long header also needs the entry kept for its end. No header goes in
  // ahead of an owed close marker. A long header that a start follows at
  // once could not get its end in, so it is left out. It is not counted,
  // since the drop count tells of a full FIFO.
  assign room_fits = (candidate_kind == KIND_HEADER) ? room_for_two : room_for_one;
  assign header_fits = !close_owed && room_fits && !early_start;
  assign cut = live && !skip && candidate_kind == KIND_PAYLOAD && !candidate_last && !room_for_two;

  // A start inside a long packet ends it with the cut flag, in the idle
  // cycle that the port leaves ahead of every start
  assign start_cut = !candidate_valid && early_start && in_packet && !skip && !core_reset_rx;
  assign normal_write = (candidate_valid && (is_header || !skip)) || start_cut;

  // Marker and count entries take a cycle with no header and no payload
  // write, in a receive reset too, so that the lane can close the frames
  // before the camera sends again. A count waits until no long packet is
  // open in the FIFO, and leaves an entry free for a short packet.
  assign count_owed = dropped_count != 7'd0 && !(in_packet && !skip);
  assign special_write = !normal_write && ((close_owed && room_for_one) || (count_owed && room_for_two));

  // A payload that ends its packet is stored as an end entry with its bytes,
  // and the core side splits it in two, so one word never needs two entries.
  // The writer's own entry is kept as nets of its own, and the marker and
  // count entries are laid over it, so that a metal-only change can add them.
  (* keep *) reg        base_valid;
  (* keep *) reg [1:0]  base_kind;
  (* keep *) reg [2:0]  base_bytes;
  (* keep *) reg [31:0] base_data;

  always @(*) begin
    base_valid = 1'b0;
    base_kind = candidate_kind;
    base_bytes = candidate_bytes;
    base_data = candidate_data;
    // The dropped count's high bits ride in the bytes field of a header
    if (is_header) begin
      base_valid = live && header_fits;
      base_bytes = dropped_count[6:4];
      base_data = {dropped_count[3:0], 1'b0, dropped_count != 7'd0, candidate_data[25:0]};
    end else if (candidate_ends) begin
      base_valid = live && !skip;
      base_kind = KIND_END;
      if (candidate_kind == KIND_PAYLOAD)
        base_data = {15'd0, crc_error, candidate_data[15:0]};
      else
        base_data = {31'd0, crc_error};
    end else begin
      base_valid = live && !skip;
      if (!room_for_two) begin
        base_kind = KIND_END;
        base_bytes = 3'd0;
        base_data = 32'd2;
      end
    end

    // A start right after a payload word breaks the idle-cycle rule, and
    // that word then gives way to the cut end. The packet's CRC never came,
    // so the end carries the CRC error with the cut flag.
    if (start_cut || (candidate_kind == KIND_PAYLOAD && early_start)) begin
      base_valid = start_cut || (live && !skip);
      base_kind = KIND_END;
      base_bytes = 3'd0;
      base_data = 32'd5;
    end
  end

  // In a receive reset the FIFO takes only the close and count entries. A
  // packet that the reset cut gets its end first, with the cut flag. The lane
  // reads only an end's three flags, and of a marker or count entry the
  // count, the marker bit, the error bits and a data type that is neither a
  // frame start nor a frame end, so the other bits keep what the writer has.
  always @(*) begin
    wr_valid = base_valid && !reset;
    wr_kind = base_kind;
    wr_bytes = base_bytes;
    wr_data = base_data;
    if (special_write) begin
      wr_valid = 1'b1;
      wr_kind = cut_owed ? KIND_END : KIND_SHORT;
      wr_bytes = cut_owed ? 3'd0 : dropped_count[6:4];
      wr_data[31:24] = {dropped_count[3:0], close_owed, dropped_count != 7'd0, 2'b00};
      wr_data[3] = 1'b1;
      if (cut_owed)
        wr_data[2:0] = 3'b100;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      skip <= 1'b0;
    end else begin
      if (candidate_valid && candidate_kind == KIND_HEADER)
        in_packet <= 1'b1;
      if ((candidate_valid && candidate_ends) || early_start)
        in_packet <= 1'b0;

      // The far-side clear drops the packet in progress to its end
      if ((candidate_valid && candidate_ends) || early_start)
        skip <= 1'b0;
      else if (core_reset_rx)
        skip <= in_packet || (candidate_valid && candidate_kind == KIND_HEADER);
      else if (candidate_valid && candidate_kind == KIND_HEADER)
        skip <= !header_fits;
      else if (cut)
        skip <= 1'b1;
    end
  end

  // The drop count outlasts a receive reset, and goes out with a marker or
  // count entry written in one
  always @(posedge clk) begin
    if (core_reset_rx || (special_write && !cut_owed)) begin
      dropped_count <= 7'd0;
    end else if (!reset) begin
      if (live && is_header && header_fits)
        dropped_count <= 7'd0;
      else if (live && is_header && !early_start && dropped_count != 7'd127)
        dropped_count <= dropped_count + 7'd1;
    end
  end

  // A close marker is owed from the first cycle of each receive reset
  always @(posedge clk) begin
    reset_seen <= reset;
  end

  always @(posedge clk) begin
    if (core_reset_rx)
      close_owed <= 1'b0;
    else if (reset && !reset_seen)
      close_owed <= 1'b1;
    else if (special_write && !cut_owed)
      close_owed <= 1'b0;
  end

  // The reset's first cycle still sees the packet that it cut open
  always @(posedge clk) begin
    if (core_reset_rx)
      cut_owed <= 1'b0;
    else if (reset && !reset_seen)
      cut_owed <= in_packet && !skip;
    else if (special_write)
      cut_owed <= 1'b0;
  end

endmodule
