// One port of a packer. The entry stage reads the port's FIFO entries, keeps
// the frame state of the port's four virtual channels, unpacks payload and
// turns everything into tokens, which the beat builder turns into the items
// offered to the packer's output. Unpacked RAW10 and RAW12 headers wait for the
// shared line-length multiplier, so that the line start carries its length.
module csi_packer_lane #(
  parameter LANE = 0
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_en,
  input  wire         rxq_valid,
  output reg          rxq_ready,
  input  wire [1:0]   rxq_kind,
  input  wire [2:0]   rxq_bytes,
  input  wire [31:0]  rxq_data,
  input  wire [3:0]   cfg_unpack,
  output wire         length_request,
  output wire         length_raw12,
  output wire [15:0]  length_word_count,
  input  wire         length_granted,
  input  wire         length_done,
  input  wire [1:0]   length_tag,
  input  wire [16:0]  length_bytes,
  output wire         offer_valid,
  output wire [1:0]   offer_kind,
  output wire [1:0]   offer_channel,
  output wire [255:0] offer_data,
  output wire [5:0]   offer_bytes,
  output wire         offer_first,
  output wire         offer_last,
  output wire [16:0]  offer_number,
  output wire [7:0]   offer_flags,
  input  wire         offer_taken,
  output reg          ev_ecc_corrected,
  output reg          ev_ecc_dropped,
  output reg          ev_crc,
  output wire         ev_overflow,
  output wire [3:0]   channel_ecc
);

  localparam [1:0] KIND_HEADER = 2'd0;
  localparam [1:0] KIND_PAYLOAD = 2'd1;
  localparam [1:0] KIND_END = 2'd2;

  localparam [1:0] TOKEN_DATA = 2'd0;
  localparam [1:0] TOKEN_END = 2'd1;
  localparam [1:0] TOKEN_START = 2'd2;
  localparam [1:0] TOKEN_ITEM = 2'd3;

  localparam [1:0] ITEM_FRAME_START = 2'd1;
  localparam [1:0] ITEM_FRAME_END = 2'd2;
  localparam [1:0] ITEM_DROPPED = 2'd3;

  localparam [1:0] FORMAT_RAW8 = 2'd0;
  localparam [1:0] FORMAT_RAW10 = 2'd1;
  localparam [1:0] FORMAT_RAW12 = 2'd2;

  localparam [1:0] LINE_IDLE = 2'd0;
  localparam [1:0] LINE_PIXELS = 2'd1;
  localparam [1:0] LINE_DISCARD = 2'd2;

  localparam [1:0] LENGTH_IDLE = 2'd0;
  localparam [1:0] LENGTH_WAIT = 2'd1;
  localparam [1:0] LENGTH_READY = 2'd2;

  localparam [7:0] FLAG_CRC = 8'h01;
  localparam [7:0] FLAG_ECC = 8'h02;
  localparam [7:0] FLAG_OVERFLOW = 8'h04;
  localparam [7:0] FLAG_NO_END = 8'h10;
  localparam [7:0] FLAG_RX_RESET = 8'h20;
  localparam [7:0] FLAG_LENGTH = 8'h80;

  // Entry fields
  wire [5:0]  data_type;
  wire [1:0]  channel;
  wire [15:0] word_count;
  wire        short_entry;
  wire        marker;
  wire        double_error;
  wire        pixel_type;
  wire        pixel_line;
  reg  [1:0]  entry_format;
  wire        channel_unpack;
  wire        needs_length;

  assign data_type = rxq_data[5:0];
  assign channel = rxq_data[7:6];
  assign word_count = rxq_data[23:8];
  assign short_entry = rxq_kind == 2'd3;
  assign marker = short_entry && rxq_data[27];
  assign double_error = short_entry && rxq_data[25] && !rxq_data[27];
  assign pixel_type = data_type == 6'h2A || data_type == 6'h2B || data_type == 6'h2C;
  assign pixel_line = pixel_type && word_count != 16'd0;

  always @(*) begin
    case (data_type)
      6'h2B:   entry_format = FORMAT_RAW10;
      6'h2C:   entry_format = FORMAT_RAW12;
      default: entry_format = FORMAT_RAW8;
    endcase
  end

  // Frame state of the four virtual channels
  reg  [3:0]  frame_open;
  reg  [3:0]  frame_unpack;
  reg  [3:0]  frame_ecc;
  reg  [1:0]  lowest_open;

  always @(*) begin
    lowest_open = 2'd3;
    if (frame_open[2])
      lowest_open = 2'd2;
    if (frame_open[1])
      lowest_open = 2'd1;
    if (frame_open[0])
      lowest_open = 2'd0;
  end

  assign channel_unpack = frame_unpack[channel];
  assign needs_length = pixel_line && channel_unpack && entry_format != FORMAT_RAW8;

  // Line state
  reg  [1:0]  line_state;
  reg  [1:0]  line_format;
  reg         line_unpack;
  reg  [31:0] residual;
  reg  [2:0]  residual_count;
  reg  [1:0]  length_state;
  reg  [16:0] held_length;

  wire [63:0] unpack_data;
  wire [1:0]  unpack_dwords;
  wire [2:0]  unpack_tail;
  wire [31:0] unpack_residual;
  wire [2:0]  unpack_residual_count;

  csi_unpack u_unpack (
    .format              (line_format),
    .unpack              (line_unpack),
    .residual            (residual),
    .residual_count      (residual_count),
    .data                (rxq_data),
    .bytes               (rxq_bytes),
    .out_data            (unpack_data),
    .out_dwords          (unpack_dwords),
    .out_tail            (unpack_tail),
    .next_residual       (unpack_residual),
    .next_residual_count (unpack_residual_count)
  );

  assign length_request = rxq_valid && rxq_kind == KIND_HEADER && needs_length && length_state == LENGTH_IDLE;
  assign length_raw12 = entry_format == FORMAT_RAW12;
  assign length_word_count = word_count;

  // Token register
  reg         token_valid;
  reg  [1:0]  token_type;
  reg  [1:0]  token_item;
  reg  [1:0]  token_channel;
  reg  [63:0] token_data;
  reg  [1:0]  token_dwords;
  reg  [2:0]  token_tail;
  reg  [7:0]  token_flags;
  reg  [16:0] token_number;
  wire        token_pop;
  wire        token_placed;
  wire        token_free;

  // A token that waits for the output frees the register a cycle after it
  // is taken, so pk_ready never reaches rxq_ready
  assign token_free = !token_valid || token_placed;

  // Entry decisions
  reg        emit;
  reg [1:0]  emit_type;
  reg [1:0]  emit_item;
  reg [1:0]  emit_channel;
  reg [7:0]  emit_flags;
  reg [16:0] emit_number;
  reg        close_channel;
  reg [1:0]  closed_channel;

  always @(*) begin
    emit = 1'b0;
    rxq_ready = 1'b0;
    emit_type = TOKEN_ITEM;
    emit_item = ITEM_FRAME_END;
    emit_channel = channel;
    emit_flags = 8'h00;
    emit_number = 17'd0;
    close_channel = 1'b0;
    closed_channel = channel;
    if (rxq_valid) begin
      case (rxq_kind)
        KIND_HEADER: begin
          emit_type = TOKEN_START;
          emit_number = line_unpack_length(entry_format, channel_unpack, word_count);
          if (!pixel_line) begin
            emit_type = TOKEN_ITEM;
            emit_item = ITEM_DROPPED;
            emit_flags = FLAG_LENGTH;
            emit_number = 17'd0;
            emit = token_free;
          end else if (!needs_length) begin
            emit = token_free;
          end else if (length_state == LENGTH_READY) begin
            emit_number = held_length;
            emit = token_free;
          end
          rxq_ready = emit;
        end
        KIND_PAYLOAD: begin
          emit_type = TOKEN_DATA;
          if (line_state == LINE_PIXELS && unpack_dwords != 2'd0) begin
            emit = token_free;
            rxq_ready = token_free;
          end else begin
            rxq_ready = 1'b1;
          end
        end
        KIND_END: begin
          // A line cut by a receive reset ends where it stopped, with no flag
          emit_type = TOKEN_END;
          emit_flags = (rxq_data[0] ? FLAG_CRC : 8'h00) | (rxq_data[1] ? FLAG_OVERFLOW : 8'h00)
                     | (residual_count != 3'd0 && !rxq_data[2] ? FLAG_LENGTH : 8'h00);
          if (line_state == LINE_PIXELS) begin
            emit = token_free;
            rxq_ready = token_free;
          end else begin
            rxq_ready = 1'b1;
          end
        end
        default: begin
          if (marker) begin
            // One frame end a cycle for every open channel, then the marker goes
            emit_channel = lowest_open;
            emit_flags = FLAG_RX_RESET | (frame_ecc[lowest_open] ? FLAG_ECC : 8'h00);
            closed_channel = lowest_open;
            if (frame_open != 4'd0) begin
              emit = token_free;
              close_channel = token_free;
            end else begin
              rxq_ready = 1'b1;
            end
          end else if (double_error) begin
            rxq_ready = 1'b1;
          end else if (data_type == 6'h00) begin
            // A frame start on an open frame closes it first
            if (frame_open[channel]) begin
              emit_flags = FLAG_NO_END | (frame_ecc[channel] ? FLAG_ECC : 8'h00);
              emit = token_free;
              close_channel = token_free;
            end else begin
              emit_item = ITEM_FRAME_START;
              emit_number = {1'b0, word_count};
              emit = token_free;
              rxq_ready = token_free;
            end
          end else if (data_type == 6'h01 && frame_open[channel]) begin
            emit_flags = frame_ecc[channel] ? FLAG_ECC : 8'h00;
            emit = token_free;
            close_channel = token_free;
            rxq_ready = token_free;
          end else begin
            rxq_ready = 1'b1;
          end
        end
      endcase
    end
  end

  function [16:0] line_unpack_length;
    input [1:0]  format;
    input        unpack;
    input [15:0] count;
    begin
      if (unpack && format == FORMAT_RAW8)
        line_unpack_length = {count, 1'b0};
      else
        line_unpack_length = {1'b0, count};
    end
  endfunction

  wire frame_start_taken;

  assign frame_start_taken = rxq_ready && short_entry && !marker && !double_error && data_type == 6'h00;

  always @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
    end else if (emit) begin
      token_valid <= 1'b1;
    end else if (token_pop) begin
      token_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (emit) begin
      token_type <= emit_type;
      token_item <= emit_item;
      token_channel <= emit_channel;
      token_dwords <= unpack_dwords;
      token_tail <= unpack_tail;
      token_flags <= emit_flags;
      token_number <= emit_number;
    end
    if (emit && emit_type == TOKEN_DATA)
      token_data <= unpack_data;
  end

  // Line and length state
  always @(posedge clk) begin
    if (reset) begin
      line_state <= LINE_IDLE;
      length_state <= LENGTH_IDLE;
    end else begin
      if (rxq_ready && rxq_kind == KIND_HEADER)
        line_state <= pixel_line ? LINE_PIXELS : LINE_DISCARD;
      if (rxq_ready && rxq_kind == KIND_END)
        line_state <= LINE_IDLE;

      if (length_request && length_granted)
        length_state <= LENGTH_WAIT;
      if (length_state == LENGTH_WAIT && length_done && length_tag == LANE)
        length_state <= LENGTH_READY;
      if (rxq_ready && rxq_kind == KIND_HEADER)
        length_state <= LENGTH_IDLE;
    end
  end

  always @(posedge clk) begin
    if (length_done && length_tag == LANE)
      held_length <= length_bytes;
    if (rxq_ready && rxq_kind == KIND_HEADER) begin
      line_format <= entry_format;
      line_unpack <= channel_unpack;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      residual_count <= 3'd0;
    end else begin
      if (rxq_ready && rxq_kind == KIND_PAYLOAD && line_state == LINE_PIXELS)
        residual_count <= unpack_residual_count;
      if (rxq_ready && rxq_kind != KIND_PAYLOAD)
        residual_count <= 3'd0;
    end
  end

  always @(posedge clk) begin
    if (rxq_ready && rxq_kind == KIND_PAYLOAD && line_state == LINE_PIXELS)
      residual <= unpack_residual;
  end

  // Frame state
  always @(posedge clk) begin
    if (reset) begin
      frame_open <= 4'd0;
      frame_unpack <= 4'd0;
      frame_ecc <= 4'd0;
    end else begin
      if (rxq_ready && double_error)
        frame_ecc <= frame_ecc | frame_open;
      if (close_channel)
        frame_open[closed_channel] <= 1'b0;
      if (frame_start_taken) begin
        frame_open[channel] <= 1'b1;
        frame_unpack[channel] <= cfg_unpack[channel];
        frame_ecc[channel] <= 1'b0;
      end
    end
  end

  // Read by the buffer when a stop closes the frame
  assign channel_ecc = frame_ecc;

  // Port events
  // Overflows arrive as counts on headers and leave as one pulse a cycle.
  // The pending count saturates at 255, twice what one header can carry.
  reg  [7:0] overflow_pending;
  wire [7:0] overflow_added;
  wire [8:0] overflow_sum;

  assign overflow_added = (rxq_ready && rxq_kind == KIND_END && rxq_data[1]) ? 8'd1
                        : (rxq_ready && (rxq_kind == KIND_HEADER || short_entry)) ? {1'b0, rxq_bytes, rxq_data[31:28]}
                        : 8'd0;
  assign overflow_sum = {1'b0, overflow_pending} + {1'b0, overflow_added} - {8'd0, ev_overflow};
  assign ev_overflow = overflow_pending != 8'd0;

  always @(posedge clk) begin
    if (reset) begin
      overflow_pending <= 8'd0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_dropped <= 1'b0;
      ev_crc <= 1'b0;
    end else begin
      overflow_pending <= overflow_sum[8] ? 8'd255 : overflow_sum[7:0];
      ev_ecc_corrected <= rxq_ready && (rxq_kind == KIND_HEADER || short_entry) && rxq_data[24] && !marker;
      ev_ecc_dropped <= rxq_ready && double_error;
      ev_crc <= rxq_ready && rxq_kind == KIND_END && rxq_data[0];
    end
  end

  csi_beat_builder u_builder (
    .clk           (clk),
    .reset         (reset),
    .test_en       (test_en),
    .token_valid   (token_valid),
    .token_type    (token_type),
    .token_item    (token_item),
    .token_channel (token_channel),
    .token_data    (token_data),
    .token_dwords  (token_dwords),
    .token_tail    (token_tail),
    .token_flags   (token_flags),
    .token_number  (token_number),
    .token_pop     (token_pop),
    .token_placed  (token_placed),
    .offer_valid   (offer_valid),
    .offer_kind    (offer_kind),
    .offer_channel (offer_channel),
    .offer_data    (offer_data),
    .offer_bytes   (offer_bytes),
    .offer_first   (offer_first),
    .offer_last    (offer_last),
    .offer_number  (offer_number),
    .offer_flags   (offer_flags),
    .offer_taken   (offer_taken)
  );

endmodule
