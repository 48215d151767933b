// Buffer front end of one packer. Each item lands in one stage register,
// which is also the beat's write stage: beats of an open line with an open
// chunk go straight to their bank, while other items wait there until their
// request to the address generator is queued. A line's first beat queues the
// line open, which also opens the first chunk in the stream's fill slot, and
// the line's beats are written there while the answer is awaited. A refused
// line frees that slot again and drops the rest of its beats. A line of one
// beat sends one request, which opens and ends it, and the stage goes on
// after the write without waiting for the answer. A frame start is queued
// like any request, with its frame number, ahead of the requests of its
// frame. A frame close leaves once queued, and the answer's record goes
// straight into the bank at the slot that the close named, while the packer
// goes on. The front end owns the line state of its ports and the chunk
// slots and table entries of their streams.
module wcb_front #(
  parameter FIRST_PORT = 0,
  parameter NPORTS = 2
) (
  input  wire                  clk,
  input  wire                  reset,
  input  wire                  test_en,

  // Packer channel
  input  wire                  pk_valid,
  output wire                  pk_ready,
  input  wire [1:0]            pk_kind,
  input  wire [3:0]            pk_stream,
  input  wire [255:0]          pk_data,
  input  wire [5:0]            pk_bytes,
  input  wire                  pk_first,
  input  wire                  pk_last,
  input  wire [16:0]           pk_line_bytes,
  input  wire [7:0]            pk_flags,

  // Request to the address generator
  output wire                  req_valid,
  output reg  [2:0]            req_kind,
  output wire [3:0]            req_stream,
  output wire                  req_slot,
  output reg  [16:0]           req_bytes,
  output wire [5:0]            req_received,
  output wire [7:0]            req_flags,
  input  wire                  req_taken,
  input  wire                  rsp_valid,
  input  wire                  rsp_close,
  input  wire [3:0]            rsp_stream,
  input  wire                  rsp_accept,
  output wire                  record_write,
  output wire                  record_bank,

  // Bank write and forwarding
  output wire                  write_request,
  output wire                  write_waiting,
  output wire                  write_late,
  output wire                  write_bank,
  output wire [6:0]            write_address,
  output wire [255:0]          write_data,
  input  wire                  write_grant,
  output wire                  forward_valid,
  output wire [7:0]            forward_index,

  // Chunk table of the streams served here
  input  wire [4*NPORTS-1:0]   stop_close,
  input  wire [4*NPORTS-1:0]   stop_ecc,
  input  wire [8*NPORTS-1:0]   addr_ok,
  input  wire                  free_valid,
  input  wire [4:0]            free_entry,
  output wire [8*NPORTS-1:0]   ready,
  output wire [72*NPORTS-1:0]  bytes,
  output wire [8*NPORTS-1:0]   status,
  output wire [4*NPORTS-1:0]   busy
);

  localparam NSTREAMS = 4 * NPORTS;
  localparam NENTRIES = 8 * NPORTS;
  localparam FIRST_STREAM = 4 * FIRST_PORT;

  localparam [1:0] ITEM_BEAT = 2'd0;
  localparam [1:0] ITEM_FRAME_START = 2'd1;
  localparam [1:0] ITEM_FRAME_END = 2'd2;

  localparam [2:0] REQ_FRAME_START = 3'd0;
  localparam [2:0] REQ_LINE_OPEN = 3'd1;
  localparam [2:0] REQ_CHUNK_OPEN = 3'd2;
  localparam [2:0] REQ_LINE_END = 3'd3;
  localparam [2:0] REQ_FRAME_CLOSE = 3'd4;
  localparam [2:0] REQ_LINE_SINGLE = 3'd5;

  localparam [3:0] STAGE_EMPTY = 4'd0;
  localparam [3:0] STAGE_EVAL = 4'd1;
  localparam [3:0] STAGE_LINE = 4'd2;
  localparam [3:0] STAGE_SLOT = 4'd3;
  localparam [3:0] STAGE_OPEN = 4'd4;
  localparam [3:0] STAGE_READY = 4'd5;
  localparam [3:0] STAGE_WRITTEN = 4'd6;
  localparam [3:0] STAGE_END = 4'd7;
  localparam [3:0] STAGE_MISC = 4'd8;
  localparam [3:0] STAGE_CLOSE_SLOT = 4'd9;
  localparam [3:0] STAGE_CLOSE = 4'd10;

  // Bit 0 of a line state is set while the line is live
  localparam [1:0] LINE_IDLE = 2'd0;
  localparam [1:0] LINE_OPEN = 2'd1;
  localparam [1:0] LINE_DROP = 2'd2;
  localparam [1:0] LINE_PENDING = 2'd3;

  localparam [1:0] ENTRY_FREE = 2'd0;
  localparam [1:0] ENTRY_FILLING = 2'd1;
  localparam [1:0] ENTRY_COMPLETE = 2'd2;

  localparam [7:0] FLAG_STOPPED = 8'h40;
  localparam [NSTREAMS-1:0] STREAM_ONE = 1;

  integer i;

  // Stage
  reg  [3:0]   stage;
  reg  [3:0]   stage_next;
  reg          issued;
  reg          item_drop;
  reg          stop_any;
  reg          waiting;
  reg          late;
  reg          slot;
  reg  [2:0]   beat;

  reg  [1:0]   item_kind;
  reg  [3:0]   item_stream;
  reg  [5:0]   item_bytes;
  reg          item_first;
  reg          item_last;
  reg  [16:0]  item_line_bytes;
  reg  [7:0]   item_flags;
  reg  [255:0] item_data;

  // Ports, streams and entries
  reg  [NSTREAMS-1:0]   close_pending;
  reg  [NSTREAMS-1:0]   hold_end;
  reg  [NSTREAMS-1:0]   hold_first;
  reg  [NSTREAMS-1:0]   hold_other;
  reg  [2*NPORTS-1:0]   line_state;
  reg  [2*NPORTS-1:0]   line_channel;
  reg  [NPORTS-1:0]     chunk_open;
  reg  [NPORTS-1:0]     line_slot;
  reg  [NPORTS-1:0]     line_single;
  reg  [NPORTS-1:0]     single_written;
  reg  [3*NPORTS-1:0]   beat_index;
  reg  [17*NPORTS-1:0]  received;
  reg  [NSTREAMS-1:0]   fill_slot;
  reg  [NSTREAMS-1:0]   stop_sent;
  reg  [NSTREAMS-1:0]   stop_pick;
  reg  [2*NENTRIES-1:0] entry_state;
  reg  [9*NENTRIES-1:0] entry_bytes;
  reg  [NENTRIES-1:0]   entry_status;

  // Port and stream of the stage item and of the offered item
  wire [NPORTS-1:0]   item_port_hit;
  wire [NPORTS-1:0]   offer_port_hit;
  wire [NSTREAMS-1:0] item_stream_hit;
  wire [NSTREAMS-1:0] offer_stream_hit;
  wire [NSTREAMS-1:0] stream_inside;
  wire [NSTREAMS-1:0] fill_free;
  wire [4*NSTREAMS-1:0] stop_code;
  wire [NSTREAMS-1:0] pending_stream;
  wire [NSTREAMS-1:0] port_line_busy;

  genvar p;
  genvar s;
  genvar e;
  generate
    for (p = 0; p < NPORTS; p = p + 1) begin : port_hit
      localparam integer PORT = FIRST_PORT + p;
      assign item_port_hit[p] = (item_stream[3:2] == PORT[1:0]);
      assign offer_port_hit[p] = (pk_stream[3:2] == PORT[1:0]);
    end
    for (s = 0; s < NSTREAMS; s = s + 1) begin : stream_hit
      localparam integer STREAM = FIRST_STREAM + s;
      assign item_stream_hit[s] = (item_stream == STREAM[3:0]);
      assign offer_stream_hit[s] = (pk_stream == STREAM[3:0]);
      assign stream_inside[s] = (line_state[2*(s/4) +: 2] != LINE_IDLE) & (line_channel[2*(s/4) +: 2] == STREAM[1:0]);
      assign fill_free[s] = (entry_state[4*s + 2*fill_slot[s] +: 2] == ENTRY_FREE);
      assign stop_code[4*s +: 4] = stop_pick[s] ? STREAM[3:0] : 4'd0;
      assign port_line_busy[s] = line_single[s/4] & (line_state[2*(s/4) +: 2] != LINE_IDLE);
      assign pending_stream[s] = close_pending[s];
    end
  endgenerate

  reg  [1:0]   item_line_state;
  reg          item_chunk_open;
  reg  [2:0]   item_beat_index;
  reg  [16:0]  item_received;
  reg          item_fill_slot;
  reg          item_fill_free;
  reg          offer_line_live;
  reg          offer_line_ready;
  reg  [2:0]   offer_beat_index;
  reg          offer_fill_slot;
  reg          offer_hold_end;
  reg          offer_hold_first;
  reg          offer_hold_other;
  reg  [3:0]   stop_stream;

  always @* begin
    item_line_state = LINE_IDLE;
    item_chunk_open = 1'b0;
    item_beat_index = 3'd0;
    item_received = 17'd0;
    offer_line_live = 1'b0;
    offer_line_ready = 1'b0;
    offer_beat_index = 3'd0;
    for (i = 0; i < NPORTS; i = i + 1) begin
      item_line_state = item_line_state | ({2{item_port_hit[i]}} & line_state[2*i +: 2]);
      item_chunk_open = item_chunk_open | (item_port_hit[i] & chunk_open[i]);
      item_beat_index = item_beat_index | ({3{item_port_hit[i]}} & beat_index[3*i +: 3]);
      item_received = item_received | ({17{item_port_hit[i]}} & received[17*i +: 17]);
      offer_line_live = offer_line_live
                      | (offer_port_hit[i] & line_state[2*i]
                         & (line_channel[2*i +: 2] == pk_stream[1:0]));
      offer_line_ready = offer_line_ready | (offer_port_hit[i] & chunk_open[i]);
      offer_beat_index = offer_beat_index | ({3{offer_port_hit[i]}} & beat_index[3*i +: 3]);
    end
  end

  always @* begin
    item_fill_slot = 1'b0;
    item_fill_free = 1'b0;
    offer_fill_slot = 1'b0;
    offer_hold_end = 1'b0;
    offer_hold_first = 1'b0;
    offer_hold_other = 1'b0;
    stop_stream = 4'd0;
    for (i = 0; i < NSTREAMS; i = i + 1) begin
      item_fill_slot = item_fill_slot | (item_stream_hit[i] & fill_slot[i]);
      item_fill_free = item_fill_free | (item_stream_hit[i] & fill_free[i]);
      offer_fill_slot = offer_fill_slot | (offer_stream_hit[i] & fill_slot[i]);
      offer_hold_end = offer_hold_end | (offer_stream_hit[i] & hold_end[i]);
      offer_hold_first = offer_hold_first | (offer_stream_hit[i] & hold_first[i]);
      offer_hold_other = offer_hold_other | (offer_stream_hit[i] & hold_other[i]);
      stop_stream = stop_stream | stop_code[4*i +: 4];
    end
  end

  // Stage loading. Whether a beat is dropped, whether a stop may be loaded
  // and which offers are held is settled a cycle ahead in registers, so
  // pk_ready is a few gates after the stage state. Only this stage's own items and the
  // answers to its line opens change a port's line state. An answer that
  // refuses a line between the early decision and the write is caught
  // later: such a beat is dropped in the slot wait, or written into the
  // freed slot without any effect on the chunk table.
  wire         offer_beat = (pk_kind == ITEM_BEAT) & ~pk_first;

  // A stop goes ahead of the offer. An offer is held while it would overtake
  // a close of its own stream or port: a frame end while its port has a
  // close outstanding, a line's first beat while its stream's record is not
  // yet written, and anything but a beat inside a line while its stream's
  // stop is not yet loaded.
  wire         offer_held = ((pk_kind == ITEM_FRAME_END) & offer_hold_end)
                          | ((pk_kind == ITEM_BEAT) & pk_first & offer_hold_first)
                          | (pk_kind[0] & offer_hold_other);
  wire         eval_drop = (stage == STAGE_EVAL) & item_drop;
  wire         eval_start = (stage == STAGE_EVAL) & (item_kind == ITEM_FRAME_START);
  wire         eval_free = (stage == STAGE_EVAL) & (item_drop | (item_kind == ITEM_FRAME_START) & req_taken);
  wire         push_free = ((stage == STAGE_MISC) | (stage == STAGE_CLOSE)) & req_taken;
  wire         stage_free = (stage == STAGE_EMPTY) | (stage == STAGE_WRITTEN) | eval_free | push_free;
  wire         load_stop = stage_free & stop_any;
  wire         load_offer = pk_valid & pk_ready;
  wire         load_item = load_stop | load_offer;
  wire         offer_fast = offer_beat & offer_line_live & offer_line_ready;

  assign pk_ready = stage_free & ~stop_any & ~offer_held;

  wire         item_live = item_line_state[0];
  wire         item_accepted = (item_line_state == LINE_OPEN);
  wire         line_answer = rsp_valid & ~rsp_close;
  wire         close_answer = rsp_valid & rsp_close;
  wire         line_issue = (stage == STAGE_LINE) & req_taken;
  wire         open_done = (stage == STAGE_OPEN) & req_taken;
  wire         slot_drop = (stage == STAGE_SLOT) & ~item_live;
  wire         end_done = (stage == STAGE_END) & (req_taken | ~item_live);
  wire         granted = (stage == STAGE_READY) & write_grant;
  wire         beat_commit = granted & item_live;
  wire         chunk_done = beat_commit & (item_last | (beat == 3'd7));
  wire         eval_commit = (stage == STAGE_EVAL) & (item_kind == ITEM_BEAT) & ~item_first
                           & ~item_drop & item_chunk_open;

  always @* begin
    stage_next = stage;
    case (stage)
      STAGE_EMPTY, STAGE_WRITTEN: begin
        if (load_offer & offer_fast)
          stage_next = STAGE_READY;
        else if (load_item)
          stage_next = STAGE_EVAL;
        else
          stage_next = STAGE_EMPTY;
      end
      STAGE_EVAL: begin
        if (eval_free) begin
          if (load_offer & offer_fast)
            stage_next = STAGE_READY;
          else if (load_item)
            stage_next = STAGE_EVAL;
          else
            stage_next = STAGE_EMPTY;
        end else if (item_kind == ITEM_BEAT) begin
          if (item_first)
            stage_next = STAGE_LINE;
          else if (item_chunk_open)
            stage_next = STAGE_READY;
          else
            stage_next = STAGE_SLOT;
        end else if (item_kind == ITEM_FRAME_END) begin
          stage_next = item_fill_free ? STAGE_CLOSE : STAGE_CLOSE_SLOT;
        end else begin
          stage_next = STAGE_MISC;
        end
      end
      STAGE_LINE: begin
        if (req_taken)
          stage_next = STAGE_READY;
      end
      STAGE_SLOT: begin
        if (~item_live)
          stage_next = STAGE_EMPTY;
        else if (item_accepted & item_fill_free)
          stage_next = STAGE_OPEN;
      end
      STAGE_OPEN: begin
        if (req_taken)
          stage_next = STAGE_READY;
      end
      STAGE_READY: begin
        if (write_grant)
          stage_next = (item_last & ~item_first) ? STAGE_END : STAGE_WRITTEN;
      end
      STAGE_END: begin
        if (end_done)
          stage_next = STAGE_EMPTY;
      end
      STAGE_MISC, STAGE_CLOSE: begin
        if (push_free) begin
          if (load_offer & offer_fast)
            stage_next = STAGE_READY;
          else if (load_item)
            stage_next = STAGE_EVAL;
          else
            stage_next = STAGE_EMPTY;
        end
      end
      STAGE_CLOSE_SLOT: begin
        if (item_fill_free)
          stage_next = STAGE_CLOSE;
      end
      default: stage_next = STAGE_EMPTY;
    endcase
  end

  always @(posedge clk) begin
    if (reset)
      stage <= STAGE_EMPTY;
    else
      stage <= stage_next;
  end

  always @(posedge clk) begin
    if (reset)
      issued <= 1'b0;
    else if (load_item | (stage_next != stage))
      issued <= 1'b0;
    else if (req_taken)
      issued <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset) begin
      item_drop <= 1'b0;
    end else if (load_item) begin
      item_drop <= load_offer & offer_beat & ~offer_line_live;
    end
  end

  // A waiting beat that loses its bank to a record waits a second cycle,
  // and the late bit puts it ahead of beats that have waited one
  always @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b0;
      late <= 1'b0;
    end else begin
      waiting <= (stage == STAGE_READY) & ~write_grant;
      late <= (stage == STAGE_READY) & ~write_grant & waiting;
    end
  end

  // Bank and beat of the committed beat
  always @(posedge clk) begin
    if (load_offer & offer_fast) begin
      slot <= offer_fill_slot;
      beat <= offer_beat_index;
    end else if (eval_commit | open_done | line_issue) begin
      slot <= item_fill_slot;
      beat <= line_issue ? 3'd0 : item_beat_index;
    end
  end

  // Item registers, clocked only when an item arrives
  wire         item_clk;
  wire         data_clk;

  clock_gate u_item_gate (
    .clk       (clk),
    .enable    (load_item),
    .test_en   (test_en),
    .gated_clk (item_clk)
  );

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load_offer & (pk_kind == ITEM_BEAT)),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always @(posedge item_clk) begin
    item_kind <= load_stop ? ITEM_FRAME_END : pk_kind;
    item_stream <= load_stop ? stop_stream : pk_stream;
    item_flags <= load_stop ? FLAG_STOPPED : pk_flags;
    // A stop's ECC flag is taken from stop_any, which is set whenever a stop
    // loads, to keep the late stage_free off it
    item_flags[1] <= (stop_any & (|(stop_pick & stop_ecc))) | (!load_stop & pk_flags[1]);
    item_bytes <= pk_bytes;
    item_first <= pk_first;
    item_last <= pk_last;
    item_line_bytes <= pk_line_bytes;
  end

  always @(posedge data_clk) begin
    item_data <= pk_data;
  end

  // Frame closes and their records. A stream has at most one close
  // outstanding, from its evaluation until its answer. wcb writes an accepted
  // close's record from the answer itself, at beat 0 of the slot that the
  // close named. That slot is still the stream's fill slot, because the
  // stream's next line waits for the answer.
  wire                eval_close = (stage == STAGE_EVAL) & (item_kind == ITEM_FRAME_END);
  wire [NSTREAMS-1:0] answer_stream_hit;
  wire [NSTREAMS-1:0] record_stream_hit;

  assign record_write = close_answer & rsp_accept;
  assign record_bank = |(answer_stream_hit & fill_slot);

  generate
    for (s = 0; s < NSTREAMS; s = s + 1) begin : stream_pending
      localparam integer STREAM = FIRST_STREAM + s;

      assign answer_stream_hit[s] = (rsp_stream == STREAM[3:0]);

      always @(posedge clk) begin
        if (reset)
          close_pending[s] <= 1'b0;
        else if (eval_close & item_stream_hit[s])
          close_pending[s] <= 1'b1;
        else if (close_answer & answer_stream_hit[s])
          close_pending[s] <= 1'b0;
      end
    end

    for (s = 0; s < NSTREAMS; s = s + 1) begin : stream_record
      localparam integer STREAM = FIRST_STREAM + s;
      assign record_stream_hit[s] = record_write & (rsp_stream == STREAM[3:0]);
    end
  endgenerate

  // Line and chunk state of each port. A port has at most one line awaiting
  // its answer, since the line's last beat waits in the stage for it, and a
  // line of one beat holds its port's next first beat and frame end until
  // both its answer and its write are done.
  wire [NPORTS-1:0]   answer_port_hit;
  wire [NSTREAMS-1:0] refused;
  wire                line_finished = end_done | (slot_drop & item_last)
                                    | (eval_drop & item_last & (item_line_state == LINE_DROP));

  generate
    for (p = 0; p < NPORTS; p = p + 1) begin : port_state
      localparam integer PORT = FIRST_PORT + p;
      wire here = item_port_hit[p];
      wire data_granted = beat_commit & here;
      wire answered = line_answer & answer_port_hit[p];
      wire pending = (line_state[2*p +: 2] == LINE_PENDING);
      wire single_granted = granted & item_first & item_last & here;

      assign answer_port_hit[p] = (rsp_stream[3:2] == PORT[1:0]);

      always @(posedge clk) begin
        if (reset) begin
          line_state[2*p +: 2] <= LINE_IDLE;
          line_channel[2*p +: 2] <= 2'd0;
          line_slot[p] <= 1'b0;
          line_single[p] <= 1'b0;
        end else if (answered) begin
          if (line_single[p] & (single_written[p] | single_granted))
            line_state[2*p +: 2] <= LINE_IDLE;
          else
            line_state[2*p +: 2] <= rsp_accept ? LINE_OPEN : LINE_DROP;
        end else if (line_issue & here) begin
          line_state[2*p +: 2] <= LINE_PENDING;
          line_channel[2*p +: 2] <= item_stream[1:0];
          line_slot[p] <= item_fill_slot;
          line_single[p] <= item_last;
        end else if ((line_finished & here) | (single_granted & ~pending)) begin
          line_state[2*p +: 2] <= LINE_IDLE;
        end
      end

      always @(posedge clk) begin
        if (reset)
          single_written[p] <= 1'b0;
        else if (line_issue & here)
          single_written[p] <= 1'b0;
        else if (single_granted & pending & ~answered)
          single_written[p] <= 1'b1;
      end

      always @(posedge clk) begin
        if (reset)
          chunk_open[p] <= 1'b0;
        else if (answered & ~rsp_accept)
          chunk_open[p] <= 1'b0;
        else if ((line_issue | open_done) & here)
          chunk_open[p] <= 1'b1;
        else if (data_granted & chunk_done)
          chunk_open[p] <= 1'b0;
      end

      always @(posedge clk) begin
        if (reset) begin
          beat_index[3*p +: 3] <= 3'd0;
          received[17*p +: 17] <= 17'd0;
        end else if (line_issue & here) begin
          beat_index[3*p +: 3] <= 3'd0;
          received[17*p +: 17] <= 17'd0;
        end else if (data_granted) begin
          beat_index[3*p +: 3] <= beat + 3'd1;
          received[17*p +: 17] <= received[17*p +: 17] + {11'd0, item_bytes};
        end
      end
    end
  endgenerate

  // Fill slot of each stream, and its stop request. A stop is a close too,
  // so it waits while its stream has one outstanding.
  wire [NSTREAMS-1:0] stop_due = stop_close & ~stop_sent;
  wire [NSTREAMS-1:0] eval_close_stream = {NSTREAMS{eval_close}} & item_stream_hit;
  wire [NSTREAMS-1:0] stop_candidates = stop_due & ~stream_inside & ~pending_stream & ~eval_close_stream;

  // Offer holds, a cycle ahead. A close in evaluation holds its stream's
  // frame ends at once, since its pending flag is set a cycle later.
  always @(posedge clk) begin
    if (reset) begin
      hold_end <= {NSTREAMS{1'b0}};
      hold_first <= {NSTREAMS{1'b0}};
      hold_other <= {NSTREAMS{1'b0}};
    end else begin
      hold_end <= stop_due | pending_stream | eval_close_stream | port_line_busy;
      hold_first <= stop_due | pending_stream | eval_close_stream | port_line_busy;
      hold_other <= stop_due;
    end
  end

  // A stop picked here is loaded in a later cycle, when the line of its
  // stream may have been refused in between. Closing the frame then is
  // harmless, since nothing of that line is written.
  always @(posedge clk) begin
    if (reset) begin
      stop_pick <= {NSTREAMS{1'b0}};
      stop_any <= 1'b0;
    end else begin
      stop_pick <= stop_candidates & (~stop_candidates + STREAM_ONE);
      stop_any <= |stop_candidates;
    end
  end

  // A refused line gives its first chunk's slot back, even when that chunk
  // was already complete
  generate
    for (s = 0; s < NSTREAMS; s = s + 1) begin : stream_state
      localparam integer STREAM = FIRST_STREAM + s;

      assign refused[s] = line_answer & ~rsp_accept & (rsp_stream == STREAM[3:0]);

      always @(posedge clk) begin
        if (reset)
          fill_slot[s] <= 1'b0;
        else if (refused[s])
          fill_slot[s] <= line_slot[s/4];
        else if ((chunk_done & item_stream_hit[s]) | record_stream_hit[s])
          fill_slot[s] <= ~fill_slot[s];
      end

      always @(posedge clk) begin
        if (reset)
          stop_sent[s] <= 1'b0;
        else if (load_stop & stop_pick[s])
          stop_sent[s] <= 1'b1;
        else if (~stop_close[s])
          stop_sent[s] <= 1'b0;
      end
    end
  endgenerate

  // Chunk table
  generate
    for (e = 0; e < NENTRIES; e = e + 1) begin : entry
      localparam integer INDEX = 2 * FIRST_STREAM + e;
      wire here = item_stream_hit[e/2] & (slot == INDEX[0]);
      wire filling = item_stream_hit[e/2] & (item_fill_slot == INDEX[0]);
      wire given_back = refused[e/2] & (line_slot[e/8] == INDEX[0]);
      wire recorded = record_stream_hit[e/2] & (fill_slot[e/2] == INDEX[0]);

      always @(posedge clk) begin
        if (reset)
          entry_state[2*e +: 2] <= ENTRY_FREE;
        else if (free_valid & (free_entry == INDEX[4:0]))
          entry_state[2*e +: 2] <= ENTRY_FREE;
        else if (given_back)
          entry_state[2*e +: 2] <= ENTRY_FREE;
        else if ((line_issue | open_done) & filling)
          entry_state[2*e +: 2] <= ENTRY_FILLING;
        else if ((chunk_done & here) | recorded)
          entry_state[2*e +: 2] <= ENTRY_COMPLETE;
      end

      always @(posedge clk) begin
        if (reset) begin
          entry_bytes[9*e +: 9] <= 9'd0;
          entry_status[e] <= 1'b0;
        end else if (recorded) begin
          entry_bytes[9*e +: 9] <= 9'd32;
          entry_status[e] <= 1'b1;
        end else if (chunk_done & here) begin
          entry_bytes[9*e +: 9] <= {1'b0, beat, 5'd0} + {3'd0, item_bytes};
          entry_status[e] <= 1'b0;
        end
      end

      // Both slots of a stream may show ready; egress keeps their order
      assign ready[e] = (entry_state[2*e +: 2] == ENTRY_COMPLETE) & addr_ok[e];
    end
  endgenerate

  assign bytes = entry_bytes;
  assign status = entry_status;

  // Busy streams
  wire         stage_holds = (stage != STAGE_EMPTY) & (stage != STAGE_WRITTEN);

  generate
    for (s = 0; s < NSTREAMS; s = s + 1) begin : stream_busy
      assign busy[s] = stream_inside[s]
                     | pending_stream[s]
                     | (entry_state[4*s +: 2] != ENTRY_FREE)
                     | (entry_state[4*s + 2 +: 2] != ENTRY_FREE)
                     | (stage_holds & item_stream_hit[s]);
    end
  endgenerate

  // Requests. A line end waits for its line's answer, and none is sent for
  // a refused line.
  assign req_valid = ~issued & (((stage == STAGE_LINE) & item_fill_free) | (stage == STAGE_OPEN) | eval_start
                                | ((stage == STAGE_END) & item_accepted) | (stage == STAGE_MISC)
                                | (stage == STAGE_CLOSE));
  assign req_stream = item_stream;
  assign req_slot = item_fill_slot;
  assign req_received = item_bytes;
  assign req_flags = item_flags;

  always @* begin
    case (stage)
      STAGE_LINE: req_kind = item_last ? REQ_LINE_SINGLE : REQ_LINE_OPEN;
      STAGE_OPEN: req_kind = REQ_CHUNK_OPEN;
      STAGE_CLOSE: req_kind = REQ_FRAME_CLOSE;
      STAGE_EVAL: req_kind = REQ_FRAME_START;
      STAGE_MISC: req_kind = (item_kind == ITEM_FRAME_START) ? REQ_FRAME_START : REQ_LINE_END;
      default: req_kind = REQ_LINE_END;
    endcase
  end

  always @* begin
    case (stage)
      STAGE_LINE: req_bytes = item_line_bytes;
      STAGE_END: req_bytes = item_received;
      STAGE_EVAL: req_bytes = item_line_bytes;
      STAGE_MISC: req_bytes = (item_kind == ITEM_FRAME_START) ? item_line_bytes : 17'd0;
      default: req_bytes = 17'd0;
    endcase
  end

  // Write stage
  assign write_request = (stage == STAGE_READY);
  assign write_waiting = waiting;
  assign write_late = late;
  assign write_bank = slot;
  assign write_address = {item_stream, beat};
  assign write_data = item_data;

  // A written beat stays visible for one more cycle, because a read that
  // sampled the macro at the write edge got the old word.
  assign forward_valid = (stage == STAGE_READY) | (stage == STAGE_WRITTEN) | (stage == STAGE_END);
  assign forward_index = {item_stream, slot, beat};

endmodule
