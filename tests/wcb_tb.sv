// Unit testbench of the write-combining buffer
`timescale 1ns/1ps

module wcb_tb;

  parameter int PACKERS = 2;

  localparam int KIND_BEAT = 0;
  localparam int KIND_FRAME_START = 1;
  localparam int KIND_FRAME_END = 2;
  localparam int KIND_DROPPED_LINE = 3;

  localparam int REQ_FRAME_START = 0;
  localparam int REQ_LINE_OPEN = 1;
  localparam int REQ_CHUNK_OPEN = 2;
  localparam int REQ_LINE_END = 3;
  localparam int REQ_FRAME_CLOSE = 4;
  localparam int REQ_LINE_SINGLE = 5;

  localparam int FLAG_CRC = 8'h01;
  localparam int FLAG_ECC = 8'h02;
  localparam int FLAG_STOPPED = 8'h40;
  localparam int FLAG_LENGTH = 8'h80;

  // Clock, cycle count, watchdog
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;
  int corrupt_read = -1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("wcb_tb: ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // Device under test
  logic                   reset;
  logic [PACKERS-1:0]     pk_valid = '0;
  wire  [PACKERS-1:0]     pk_ready;
  logic [PACKERS*2-1:0]   pk_kind;
  logic [PACKERS*4-1:0]   pk_stream;
  logic [PACKERS*256-1:0] pk_data;
  logic [PACKERS*6-1:0]   pk_bytes;
  logic [PACKERS-1:0]     pk_first;
  logic [PACKERS-1:0]     pk_last;
  logic [PACKERS*17-1:0]  pk_line_bytes;
  logic [PACKERS*8-1:0]   pk_flags;

  wire  [3:0]             ag_req_valid;
  logic [3:0]             ag_req_ready = '0;
  wire  [4*3-1:0]         ag_req_kind;
  wire  [4*2-1:0]         ag_req_channel;
  wire  [3:0]             ag_req_slot;
  wire  [4*17-1:0]        ag_req_bytes;
  wire  [4*6-1:0]         ag_req_received;
  wire  [4*8-1:0]         ag_req_flags;
  wire  [15:0]            ag_req_queued;
  logic                   ag_rsp_valid = 1'b0;
  logic                   ag_rsp_accept = 1'b0;
  logic                   ag_rsp_close = 1'b0;
  logic [3:0]             ag_rsp_stream = '0;
  logic [143:0]           ag_rsp_record = '0;
  logic [31:0]            ag_addr_ok = '0;
  logic [15:0]            stop_close = '0;
  logic [15:0]            stream_ecc = '0;

  wire  [31:0]            ck_ready;
  wire  [32*9-1:0]        ck_bytes;
  wire  [31:0]            ck_status;
  logic                   rd_valid = 1'b0;
  logic [4:0]             rd_entry = '0;
  logic [2:0]             rd_beat = '0;
  wire  [255:0]           rd_data;
  logic                   ck_free_valid = 1'b0;
  logic [4:0]             ck_free_entry = '0;
  wire  [15:0]            wcb_busy;

  wcb #(
    .PACKERS (PACKERS)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .test_en       (1'b0),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_kind       (pk_kind),
    .pk_stream     (pk_stream),
    .pk_data       (pk_data),
    .pk_bytes      (pk_bytes),
    .pk_first      (pk_first),
    .pk_last       (pk_last),
    .pk_line_bytes (pk_line_bytes),
    .pk_flags      (pk_flags),
    .ag_req_valid    (ag_req_valid),
    .ag_req_ready    (ag_req_ready),
    .ag_req_kind     (ag_req_kind),
    .ag_req_channel  (ag_req_channel),
    .ag_req_slot     (ag_req_slot),
    .ag_req_bytes    (ag_req_bytes),
    .ag_req_received (ag_req_received),
    .ag_req_flags    (ag_req_flags),
    .ag_req_queued   (ag_req_queued),
    .ag_rsp_valid  (ag_rsp_valid),
    .ag_rsp_accept (ag_rsp_accept),
    .ag_rsp_close  (ag_rsp_close),
    .ag_rsp_stream (ag_rsp_stream),
    .ag_rsp_record (ag_rsp_record),
    .ag_addr_ok    (ag_addr_ok),
    .stop_close    (stop_close),
    .stream_ecc    (stream_ecc),
    .ck_ready      (ck_ready),
    .ck_bytes      (ck_bytes),
    .ck_status     (ck_status),
    .rd_valid      (rd_valid),
    .rd_entry      (rd_entry),
    .rd_beat       (rd_beat),
    .rd_data       (rd_data),
    .ck_free_valid (ck_free_valid),
    .ck_free_entry (ck_free_entry),
    .wcb_busy      (wcb_busy)
  );

  // Plan: packer items, and per stream the requests and chunks they must give
  typedef struct {
    int           kind;
    int           stream;
    logic [255:0] data;
    int           bytes;
    bit           first;
    bit           last;
    int           line_bytes;
    int           flags;
    int           gate;
  } item_t;

  typedef struct {
    int kind;
    int value;
    int received;
    int flags;
    bit refuse;
    int slot;
    bit late;
  } request_t;

  typedef struct {
    int           bytes;
    bit           status;
    int           slot;
    logic [255:0] data [8];
  } chunk_t;

  item_t    port_items [4][$];
  // Sized for the most packers, since a simulator mishandled queue arrays of
  // other sizes
  item_t    packer_items [4][$];
  request_t want_requests [16][$];
  chunk_t   want_chunks [16][$];
  int       plan_fill [16];
  int       plan_closes [16];
  int       beat_cycles [16][$];

  function automatic int packer_of(int stream);
    return ((stream / 4) * PACKERS) / 4;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // Bits 255:144 of a record are zero
  function automatic logic [255:0] record_of(int stream, int count);
    return {112'd0, 16'hc0de ^ 16'(stream), 64'h5eed_0000_0000_0000 | 64'(stream * 256 + count),
            64'h1234_5678_9abc_def0 ^ 64'(count)};
  endfunction

  function automatic item_t make_item(int kind, int stream, int gate);
    item_t item;
    item.kind = kind;
    item.stream = stream;
    item.data = '0;
    item.bytes = 0;
    item.first = 1'b0;
    item.last = 1'b0;
    item.line_bytes = 0;
    item.flags = 0;
    item.gate = gate;
    return item;
  endfunction

  function automatic void plan_frame_start(int stream, int frame, int gate);
    item_t item = make_item(KIND_FRAME_START, stream, gate);
    item.line_bytes = frame;
    port_items[stream / 4].push_back(item);
    want_requests[stream].push_back('{kind: REQ_FRAME_START, value: frame, received: 0, flags: 0, refuse: 1'b0, slot: 0,
                                      late: 1'b0});
  endfunction

  // A line, gated as a whole or one gate per beat from beat_gate on. The
  // line open names the fill slot and opens the first chunk there. A line of
  // one beat is opened and ended by one request, which also carries the
  // beat's bytes and the line's flags. The line's length in memory is its
  // byte count unless given.
  function automatic void plan_line(int stream, int nbytes, bit refuse, int flags, int gate, int beat_gate,
                                    int length = -1);
    int     nbeats = (nbytes + 31) / 32;
    chunk_t chunk;
    int     in_chunk = 0;
    if (length < 0)
      length = nbytes;
    if (nbeats == 1)
      want_requests[stream].push_back('{kind: REQ_LINE_SINGLE, value: length, received: nbytes, flags: flags,
                                        refuse: refuse, slot: plan_fill[stream], late: 1'b0});
    else
      want_requests[stream].push_back('{kind: REQ_LINE_OPEN, value: length, received: 0, flags: 0, refuse: refuse,
                                        slot: plan_fill[stream], late: 1'b0});
    for (int b = 0; b < nbeats; b++) begin
      item_t item = make_item(KIND_BEAT, stream, (beat_gate >= 0) ? beat_gate + b : gate);
      item.data = random_beat();
      item.bytes = (b == nbeats - 1) ? nbytes - 32 * b : 32;
      item.first = (b == 0);
      item.last = (b == nbeats - 1);
      item.line_bytes = length;
      item.flags = item.last ? flags : 0;
      port_items[stream / 4].push_back(item);
      if (!refuse) begin
        if (in_chunk == 0) begin
          chunk.slot = plan_fill[stream];
          if (b > 0)
            want_requests[stream].push_back('{kind: REQ_CHUNK_OPEN, value: 0, received: 0, flags: 0, refuse: 1'b0,
                                              slot: plan_fill[stream], late: 1'b0});
        end
        chunk.data[in_chunk] = item.data;
        in_chunk++;
        if (in_chunk == 8 || item.last) begin
          chunk.bytes = 32 * (in_chunk - 1) + item.bytes;
          chunk.status = 1'b0;
          want_chunks[stream].push_back(chunk);
          plan_fill[stream] ^= 1;
          in_chunk = 0;
        end
      end
    end
    if (!refuse && nbeats > 1)
      want_requests[stream].push_back('{kind: REQ_LINE_END, value: nbytes, received: 0, flags: flags, refuse: 1'b0,
                                        slot: 0, late: 1'b0});
  endfunction

  // A line whose answer comes only after ten of its beats could have
  // arrived, or a one-beat line answered long after its write
  function automatic void plan_late_line(int stream, int nbytes, bit refuse);
    int index = want_requests[stream].size();
    plan_line(stream, nbytes, refuse, 0, 0, -1);
    want_requests[stream][index].late = 1'b1;
  endfunction

  function automatic void plan_dropped_line(int stream, int gate);
    item_t item = make_item(KIND_DROPPED_LINE, stream, gate);
    item.flags = FLAG_LENGTH;
    port_items[stream / 4].push_back(item);
    want_requests[stream].push_back('{kind: REQ_LINE_END, value: 0, received: 0, flags: FLAG_LENGTH, refuse: 1'b0, slot: 0,
                                      late: 1'b0});
  endfunction

  // The frame close is accepted and opens the status chunk in the slot that
  // it names, so the record follows in that slot
  function automatic void plan_close(int stream, int flags);
    chunk_t chunk;
    want_requests[stream].push_back('{kind: REQ_FRAME_CLOSE, value: 0, received: 0, flags: flags, refuse: 1'b0,
                                      slot: plan_fill[stream], late: 1'b0});
    chunk.bytes = 32;
    chunk.status = 1'b1;
    chunk.slot = plan_fill[stream];
    chunk.data[0] = record_of(stream, plan_closes[stream]);
    want_chunks[stream].push_back(chunk);
    plan_fill[stream] ^= 1;
    plan_closes[stream]++;
  endfunction

  function automatic void plan_frame_end(int stream, int flags, int gate);
    item_t item = make_item(KIND_FRAME_END, stream, gate);
    item.flags = flags;
    port_items[stream / 4].push_back(item);
    plan_close(stream, flags);
  endfunction

  // A frame end whose close is answered only after 60 cycles
  function automatic void plan_late_frame_end(int stream, int flags, int gate);
    int index = want_requests[stream].size();
    plan_frame_end(stream, flags, gate);
    want_requests[stream][index].late = 1'b1;
  endfunction

  // A frame end with no close planned: the race rounds decide its close when
  // it comes
  function automatic void plan_racing_frame_end(int stream, int gate);
    port_items[stream / 4].push_back(make_item(KIND_FRAME_END, stream, gate));
  endfunction

  // Port items go to their packer, interleaved at random in port order
  function automatic void merge_ports();
    for (int k = 0; k < PACKERS; k++) begin
      forever begin
        int choices [$];
        for (int p = 0; p < 4; p++)
          if (packer_of(4 * p) == k && port_items[p].size() > 0)
            choices.push_back(p);
        if (choices.size() == 0)
          break;
        begin
          int p = choices[$urandom_range(choices.size() - 1)];
          packer_items[k].push_back(port_items[p].pop_front());
        end
      end
    end
  endfunction

  // Race of a stop against the frame end behind its line, and a late close
  int race_stream = -1;
  int race_first_cycle = -1;
  int race_last_cycle = -1;
  int race_end_cycle = -1;
  int race_stop_cycle = -1;
  int race_closes = 0;
  bit race_stopped = 1'b0;
  bit late_close_waiting = 1'b0;
  int late_close_beats = 0;
  int late_record_cycle = -1;
  bit close_waiting [16];
  int close_entry [16];

  // Packer drivers
  int gate_level = 0;
  int valid_percent = 100;

  logic [PACKERS-1:0] pk_valid_next;
  item_t              pk_item_next [4];
  item_t              pk_item [4];

  // Frame starts taken by the buffer, by stream, and the items that each
  // packer takes in a timed phase
  int start_cycles [16][$];
  int starts_queued = 0;
  bit held_phase = 1'b0;
  int held_kind = KIND_FRAME_START;
  int held_first [4];
  int held_last [4];
  int held_count [4];

  always @(negedge clk) begin
    for (int k = 0; k < PACKERS; k++) begin
      if (pk_valid[k] && pk_ready[k]) begin
        if (pk_item[k].kind == KIND_BEAT)
          beat_cycles[pk_item[k].stream].push_back(cycle);
        if (pk_item[k].stream == race_stream && pk_item[k].kind == KIND_BEAT && pk_item[k].first)
          race_first_cycle = cycle;
        if (pk_item[k].stream == race_stream && pk_item[k].kind == KIND_BEAT && pk_item[k].last)
          race_last_cycle = cycle;
        if (pk_item[k].stream == race_stream && pk_item[k].kind == KIND_FRAME_END)
          race_end_cycle = cycle;
        if (k == 0 && pk_item[k].kind == KIND_BEAT && late_close_waiting)
          late_close_beats++;
        if (pk_item[k].kind == KIND_FRAME_START)
          start_cycles[pk_item[k].stream].push_back(cycle);
        if (held_phase && pk_item[k].kind == held_kind) begin
          if (held_count[k] == 0)
            held_first[k] = cycle;
          held_last[k] = cycle;
          held_count[k]++;
        end
        void'(packer_items[k].pop_front());
        pk_valid_next[k] = 1'b0;
      end
      if (pk_valid[k] && !pk_ready[k]) begin
        pk_valid_next[k] = 1'b1;
      end else if (packer_items[k].size() > 0 && packer_items[k][0].gate <= gate_level
                   && $urandom_range(99) < valid_percent) begin
        pk_valid_next[k] = 1'b1;
        pk_item_next[k] = packer_items[k][0];
      end else begin
        pk_valid_next[k] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < PACKERS; k++) begin
      pk_valid[k] <= reset ? 1'b0 : pk_valid_next[k];
      if (pk_valid_next[k]) begin
        pk_item[k] <= pk_item_next[k];
        pk_kind[2*k +: 2] <= 2'(pk_item_next[k].kind);
        pk_stream[4*k +: 4] <= 4'(pk_item_next[k].stream);
        pk_data[256*k +: 256] <= pk_item_next[k].data;
        pk_bytes[6*k +: 6] <= 6'(pk_item_next[k].bytes);
        pk_first[k] <= pk_item_next[k].first;
        pk_last[k] <= pk_item_next[k].last;
        pk_line_bytes[17*k +: 17] <= 17'(pk_item_next[k].line_bytes);
        pk_flags[8*k +: 8] <= 8'(pk_item_next[k].flags);
      end
    end
  end

  // Address generator model, one lane a port. A lane takes its port's
  // queue head in random cycles, unless the bench holds it, and answers line
  // opens, one-beat lines and closes in its own request order, after a delay
  // that is sometimes long enough for a whole chunk of the line to arrive.
  // One answer goes out a cycle, from any lane whose answer is due, so the
  // answers of different ports come in any order, and records to one bank
  // come at least three cycles apart.
  typedef struct {
    int           due;
    bit           accept;
    logic [143:0] record;
    bit           line;
    int           stream;
    int           entry;
    bit           late;
    int           order;
  } answer_t;

  answer_t      answers [4][$];
  bit           late_answers = 1'b0;
  bit           port_hold [4];
  int           requests_taken [4];
  int           answer_order = 0;
  int           last_answer_order = -1;
  int           answers_reordered = 0;
  int           last_record [2] = '{-10, -10};
  int           refused_cycle [16];
  int           addr_timer [32];
  bit           frame_open [16];
  int           close_count [16];
  bit           close_unanswered [16];
  int           close_overlaps = 0;
  logic [3:0]   ag_req_ready_next;
  logic         rsp_valid_next;
  logic         rsp_accept_next;
  logic         rsp_close_next;
  logic [3:0]   rsp_stream_next;
  logic [143:0] rsp_record_next;
  logic [31:0]  addr_ok_next;
  logic [15:0]  stop_next = '0;
  bit           stop_wanted [16];
  bit           stop_done [16];
  int           ready_percent = 70;

  initial begin
    for (int e = 0; e < 32; e++)
      addr_timer[e] = -1;
  end

  // The first close of a race round is the stop's when the frame end came
  // after the stop was raised, and the frame end's when it came before. In
  // the cycle in which the stop rises either may win. A stop's close is
  // followed by the frame end's, which is refused.
  function automatic request_t race_close(logic [7:0] flags);
    request_t want = '{kind: REQ_FRAME_CLOSE, value: 0, received: 0, flags: 0, refuse: 1'b0,
                       slot: plan_fill[race_stream], late: 1'b0};
    bit stop_first = race_stop_cycle >= 0 && (race_end_cycle < 0 || race_end_cycle > race_stop_cycle);
    bit end_first = race_end_cycle >= 0 && (race_stop_cycle < 0 || race_end_cycle < race_stop_cycle);
    race_closes++;
    if (want_requests[race_stream].size() != 0)
      fail($sformatf("race: frame close of stream %0d ahead of its line's requests", race_stream));
    if (race_closes == 1) begin
      want.flags = stop_first ? FLAG_STOPPED : end_first ? 0 : (flags == FLAG_STOPPED) ? FLAG_STOPPED : 0;
      race_stopped = (want.flags == FLAG_STOPPED);
    end else if (race_closes == 2 && race_stopped) begin
      want.flags = 0;
    end else begin
      fail($sformatf("race: close %0d of stream %0d", race_closes, race_stream));
    end
    if (frame_open[race_stream]) begin
      chunk_t chunk;
      logic [255:0] record = record_of(race_stream, plan_closes[race_stream]);
      chunk.bytes = 32;
      chunk.status = 1'b1;
      chunk.slot = plan_fill[race_stream];
      chunk.data[0] = record;
      want_chunks[race_stream].push_back(chunk);
      plan_fill[race_stream] ^= 1;
      plan_closes[race_stream]++;
    end
    return want;
  endfunction

  function automatic int answer_delay();
    int roll = $urandom_range(99);
    if (!late_answers || roll < 60)
      return $urandom_range(2);
    else if (roll < 85)
      return $urandom_range(3, 20);
    else
      return $urandom_range(20, 80);
  endfunction

  // One request taken by the lane of port P
  function automatic void take_request(int p);
    int          stream = 4 * p + ag_req_channel[2*p +: 2];
    int          kind = ag_req_kind[3*p +: 3];
    int          entry = {stream[3:0], ag_req_slot[p]};
    logic [16:0] bytes = ag_req_bytes[17*p +: 17];
    logic [5:0]  received = ag_req_received[6*p +: 6];
    logic [7:0]  flags = ag_req_flags[8*p +: 8];
    bit          slot = ag_req_slot[p];
    request_t    want;
    requests_taken[p]++;
    if (kind == REQ_FRAME_CLOSE && close_waiting[stream])
      fail($sformatf("stream %0d: a second frame close before the first record was written", stream));
    if (kind == REQ_FRAME_CLOSE) begin
      for (int other = 4 * p; other < 4 * p + 4; other++)
        if (other != stream && close_unanswered[other])
          close_overlaps++;
      close_unanswered[stream] = 1'b1;
    end
    if (kind == REQ_FRAME_CLOSE && stream == race_stream) begin
      want = race_close(flags);
    end else if (want_requests[stream].size() == 0) begin
      fail($sformatf("stream %0d: unexpected request kind %0d", stream, kind));
      want = '{kind: -1, value: 0, received: 0, flags: 0, refuse: 1'b0, slot: 0, late: 1'b0};
    end else begin
      want = want_requests[stream].pop_front();
      if (kind != want.kind)
        fail($sformatf("stream %0d: request kind %0d, expected %0d", stream, kind, want.kind));
    end
    case (kind)
      REQ_FRAME_START: begin
        if (bytes[15:0] !== 16'(want.value))
          fail($sformatf("stream %0d: frame start number %0d, expected %0d", stream, bytes[15:0], want.value));
        frame_open[stream] = 1'b1;
      end
      REQ_LINE_OPEN, REQ_LINE_SINGLE: begin
        if (bytes !== 17'(want.value) || slot !== 1'(want.slot))
          fail($sformatf("stream %0d: line open of %0d bytes in slot %0d, expected %0d bytes in slot %0d", stream,
                         bytes, slot, want.value, want.slot));
        if (kind == REQ_LINE_SINGLE && (received !== 6'(want.received) || flags !== 8'(want.flags)))
          fail($sformatf("stream %0d: one-beat line of %0d bytes received, flags %02x, expected %0d flags %02x", stream,
                         received, flags, want.received, want.flags));
        addr_ok_next[entry] = 1'b0;
        answers[p].push_back('{due: cycle + (want.late ? 60 : answer_delay()), accept: !want.refuse, record: '0,
                               line: 1'b1, stream: stream, entry: entry, late: 1'b0, order: answer_order});
        answer_order++;
      end
      REQ_CHUNK_OPEN: begin
        if (slot !== 1'(want.slot))
          fail($sformatf("stream %0d: chunk open in slot %0d, expected %0d", stream, slot, want.slot));
        addr_ok_next[entry] = 1'b0;
        addr_timer[entry] = $urandom_range(3);
      end
      REQ_LINE_END: begin
        if (bytes !== 17'(want.value) || flags !== 8'(want.flags))
          fail($sformatf("stream %0d: line end %0d bytes flags %02x, expected %0d flags %02x",
                         stream, bytes, flags, want.value, want.flags));
      end
      REQ_FRAME_CLOSE: begin
        automatic logic [255:0] record = record_of(stream, close_count[stream]);
        if (slot !== 1'(want.slot) || flags !== 8'(want.flags))
          fail($sformatf("stream %0d: frame close slot %0d flags %02x, expected slot %0d flags %02x",
                         stream, slot, flags, want.slot, want.flags));
        answers[p].push_back('{due: cycle + (want.late ? 60 : answer_delay()), accept: frame_open[stream],
                               record: record[143:0], line: 1'b0, stream: stream, entry: entry, late: want.late,
                               order: answer_order});
        answer_order++;
        close_waiting[stream] = 1'b1;
        close_entry[stream] = entry;
        if (want.late)
          late_close_waiting = 1'b1;
        addr_ok_next[entry] = 1'b0;
        if (frame_open[stream]) begin
          close_count[stream]++;
          addr_timer[entry] = $urandom_range(3);
        end
        frame_open[stream] = 1'b0;
        if (stop_wanted[stream])
          stop_done[stream] = 1'b1;
      end
      default: fail($sformatf("request kind %0d", kind));
    endcase
  endfunction

  always @(negedge clk) begin
    addr_ok_next = ag_addr_ok;
    for (int e = 0; e < 32; e++) begin
      if (addr_timer[e] == 0)
        addr_ok_next[e] = 1'b1;
      if (addr_timer[e] >= 0)
        addr_timer[e]--;
    end
    if (ck_free_valid)
      addr_ok_next[ck_free_entry] = 1'b0;

    for (int p = 0; p < 4; p++)
      if (ag_req_valid[p] && ag_req_ready[p])
        take_request(p);

    // A stream's close is done once its record shows ready
    for (int s = 0; s < 16; s++)
      if (close_waiting[s] && ck_ready[close_entry[s]] && ck_status[close_entry[s]]) begin
        close_waiting[s] = 1'b0;
        if (s == 0 && late_record_cycle < 0)
          late_record_cycle = cycle;
      end

    for (int s = 0; s < 16; s++)
      stop_next[s] = stop_wanted[s] & ~stop_done[s] & frame_open[s];
    if (race_stream >= 0 && race_stop_cycle < 0 && stop_close[race_stream])
      race_stop_cycle = cycle;

    // The answer of one lane whose answer is due, in the next cycle. An
    // accepted line's first chunk gets its address after the answer.
    rsp_valid_next = 1'b0;
    begin
      automatic int choices [$];
      for (int p = 0; p < 4; p++) begin
        if (answers[p].size() > 0 && answers[p][0].due <= cycle
            && (answers[p][0].line || !answers[p][0].accept || cycle + 1 - last_record[answers[p][0].entry % 2] >= 3))
          choices.push_back(p);
      end
      if (choices.size() > 0) begin
        automatic int p = choices[$urandom_range(choices.size() - 1)];
        automatic answer_t answer = answers[p].pop_front();
        rsp_valid_next = 1'b1;
        rsp_accept_next = answer.accept;
        rsp_close_next = !answer.line;
        rsp_stream_next = 4'(answer.stream);
        rsp_record_next = answer.record;
        if (answer.order < last_answer_order)
          answers_reordered++;
        last_answer_order = answer.order;
        if (!answer.line)
          close_unanswered[answer.stream] = 1'b0;
        if (!answer.line && answer.accept)
          last_record[answer.entry % 2] = cycle + 1;
        if (answer.line && answer.accept)
          addr_timer[answer.entry] = 1 + $urandom_range(3);
        if (answer.line && !answer.accept)
          refused_cycle[answer.stream] = cycle + 1;
        if (!answer.line && !answer.accept)
          close_waiting[answer.stream] = 1'b0;
        if (!answer.line && answer.late)
          late_close_waiting = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++)
      ag_req_ready_next[p] = !port_hold[p] && ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (reset) begin
      ag_req_ready <= '0;
      ag_rsp_valid <= 1'b0;
      ag_addr_ok <= '0;
      stop_close <= '0;
    end else begin
      ag_req_ready <= ag_req_ready_next;
      ag_rsp_valid <= rsp_valid_next;
      ag_rsp_accept <= rsp_accept_next;
      ag_rsp_close <= rsp_close_next;
      ag_rsp_stream <= rsp_stream_next;
      ag_rsp_record <= rsp_record_next;
      ag_addr_ok <= addr_ok_next;
      stop_close <= stop_next;
    end
  end

  // Requests in each stream's port queue, from the front ends' pushes and
  // the lanes' takes, against ag_req_queued. A frame start is queued in its
  // evaluation cycle, the cycle after the packer offered it, unless its
  // port's queue is full then.
  wire [3:0] queue_full;
  int        queued_count [16];
  bit        start_eval_full [16];

  for (genvar q = 0; q < 4; q++) begin : g_queue
    assign queue_full[q] = dut.u_requests.g_port[q].filled[3];
  end

  always @(negedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 16; s++) begin
        if (ag_req_queued[s] !== (queued_count[s] != 0))
          fail($sformatf("stream %0d: ag_req_queued %b with %0d requests queued", s, ag_req_queued[s], queued_count[s]));
        if (start_cycles[s].size() > 0 && start_cycles[s][0] + 1 == cycle)
          start_eval_full[s] = queue_full[s / 4];
      end
      for (int k = 0; k < PACKERS; k++) begin
        if (dut.req_valid[k] && dut.req_taken[k]) begin
          automatic int s = dut.req_stream[4*k +: 4];
          queued_count[s]++;
          if (dut.req_kind[3*k +: 3] == 3'(REQ_FRAME_START)) begin
            starts_queued++;
            if (start_cycles[s].size() == 0) begin
              fail($sformatf("stream %0d: frame start queued with no start item", s));
            end else begin
              if (cycle != start_cycles[s][0] + 1 && !start_eval_full[s])
                fail($sformatf("stream %0d: frame start queued %0d cycles after its item, expected 1", s,
                               cycle - start_cycles[s][0]));
              void'(start_cycles[s].pop_front());
            end
          end
        end
      end
      for (int p = 0; p < 4; p++)
        if (ag_req_valid[p] && ag_req_ready[p])
          queued_count[4 * p + ag_req_channel[2*p +: 2]]--;
    end
  end

  // Egress model and forwarding probes, sharing the read port
  typedef struct {
    int           cycle;
    int           entry;
    int           beat;
    logic [255:0] data;
    bit           probe;
  } read_t;

  int           phase_streams [$];
  read_t        reads [$];
  read_t        probe_log [$];
  bit           probe_mode = 1'b0;
  int           probe_beat = 1;
  bit           reading = 1'b0;
  bit           stale [32];
  bit           turn [16];
  int           read_entry;
  int           read_beats;
  int           read_next;
  int           free_at;
  chunk_t       read_chunk;
  int           read_count = 0;
  int           chunks_read = 0;
  logic         rd_valid_next;
  logic [4:0]   rd_entry_next;
  logic [2:0]   rd_beat_next;
  logic         free_next;
  logic [4:0]   free_entry_next;

  always @(negedge clk) begin
    while (reads.size() > 0 && reads[0].cycle + 2 == cycle) begin
      automatic read_t read = reads.pop_front();
      automatic logic [255:0] want = read.data;
      if (read_count == corrupt_read)
        want[0] = ~want[0];
      read_count++;
      if (read.probe) begin
        read.data = rd_data;
        probe_log.push_back(read);
      end else if (rd_data !== want) begin
        fail($sformatf("entry %0d beat %0d: read %h, expected %h", read.entry, read.beat, rd_data, want));
      end
    end

    for (int e = 0; e < 32; e++)
      if (!ck_ready[e])
        stale[e] = 1'b0;

    rd_valid_next = 1'b0;
    free_next = 1'b0;
    if (probe_mode) begin
      // Beat b of the second line is read in every cycle until three cycles
      // after it was taken, from the stream of packer b % PACKERS
      automatic int stream = phase_streams[probe_beat % PACKERS];
      if (beat_cycles[stream].size() > 16 + probe_beat && cycle + 1 > beat_cycles[stream][16 + probe_beat] + 3) begin
        probe_beat++;
        stream = phase_streams[probe_beat % PACKERS];
      end
      if (probe_beat <= 7) begin
        rd_valid_next = 1'b1;
        rd_entry_next = 5'(2 * stream);
        rd_beat_next = 3'(probe_beat);
        reads.push_back('{cycle: cycle + 1, entry: 2 * stream, beat: probe_beat, data: '0, probe: 1'b1});
      end
    end else if (reading) begin
      if (read_next < read_beats) begin
        if ($urandom_range(99) < 80) begin
          rd_valid_next = 1'b1;
          rd_entry_next = 5'(read_entry);
          rd_beat_next = 3'(read_next);
          reads.push_back('{cycle: cycle + 1, entry: read_entry, beat: read_next,
                            data: read_chunk.data[read_next], probe: 1'b0});
          read_next++;
          free_at = cycle + 1 + $urandom_range(2);
        end
      end else if (cycle >= free_at) begin
        free_next = 1'b1;
        free_entry_next = 5'(read_entry);
        stale[read_entry] = 1'b1;
        reading = 1'b0;
        chunks_read++;
      end
    end else if ((ck_ready & ~stale_mask()) != 0 && $urandom_range(99) < 60) begin
      automatic int choices [$];
      // Both slots of a stream may be ready; they are taken in slot order
      for (int e = 0; e < 32; e++)
        if (ck_ready[e] && !stale[e] && turn[e / 2] == 1'(e % 2))
          choices.push_back(e);
      if (choices.size() > 0) begin
        automatic int stream;
        read_entry = choices[$urandom_range(choices.size() - 1)];
        stream = read_entry / 2;
        turn[stream] = ~turn[stream];
        if (want_chunks[stream].size() == 0) begin
          fail($sformatf("entry %0d ready with no chunk expected", read_entry));
          read_chunk.bytes = 32;
        end else begin
          read_chunk = want_chunks[stream].pop_front();
          if (ck_bytes[9*read_entry +: 9] !== 9'(read_chunk.bytes) || ck_status[read_entry] !== read_chunk.status
              || read_entry % 2 != read_chunk.slot)
            fail($sformatf("entry %0d: %0d bytes status %0d, expected %0d bytes status %0d slot %0d", read_entry,
                           ck_bytes[9*read_entry +: 9], ck_status[read_entry], read_chunk.bytes,
                           read_chunk.status, read_chunk.slot));
        end
        read_beats = (read_chunk.bytes + 31) / 32;
        read_next = 0;
        reading = 1'b1;
      end
    end
  end

  function automatic logic [31:0] stale_mask();
    logic [31:0] mask;
    for (int e = 0; e < 32; e++)
      mask[e] = stale[e];
    return mask;
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      rd_valid <= 1'b0;
      ck_free_valid <= 1'b0;
    end else begin
      rd_valid <= rd_valid_next;
      rd_entry <= rd_entry_next;
      rd_beat <= rd_beat_next;
      ck_free_valid <= free_next;
      ck_free_entry <= free_entry_next;
    end
  end

  // Unknown bits after reset, on handshakes and chunk flags
  always @(negedge clk) begin
    if (!reset && $isunknown({pk_ready, ag_req_valid, ag_req_queued, ck_ready, wcb_busy}))
      fail($sformatf("unknown handshake: pk_ready %b ag_req_valid %b ag_req_queued %b ck_ready %b wcb_busy %b", pk_ready,
                     ag_req_valid, ag_req_queued, ck_ready, wcb_busy));
    for (int p = 0; p < 4; p++)
      if (!reset && ag_req_valid[p] && $isunknown({ag_req_kind[3*p +: 3], ag_req_channel[2*p +: 2], ag_req_slot[p]}))
        fail($sformatf("port %0d: request kind %b channel %b slot %b", p, ag_req_kind[3*p +: 3],
                       ag_req_channel[2*p +: 2], ag_req_slot[p]));
  end

  // Bank arbitration rule, checked every cycle: per bank a record first,
  // then a beat that waited two cycles, then one that waited one, then the
  // lowest packer
  int conflicts = 0;
  int age_conflicts = 0;
  int record_conflicts = 0;

  always @(negedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 2; b++) begin
        automatic int want = -1;
        automatic int requests = 0;
        automatic int waiting = 0;
        automatic int late = 0;
        automatic bit taken = (b == 0) ? dut.record0 : dut.record1;
        for (int k = 0; k < PACKERS; k++) begin
          if (dut.write_request[k] && dut.write_bank[k] == 1'(b)) begin
            requests++;
            if (dut.write_waiting[k])
              waiting++;
            if (dut.write_late[k])
              late++;
          end
        end
        for (int k = PACKERS - 1; k >= 0; k--)
          if (dut.write_request[k] && dut.write_bank[k] == 1'(b)
              && (late > 0 ? dut.write_late[k] : (dut.write_waiting[k] || waiting == 0)))
            want = k;
        if (taken) begin
          if (requests > 0)
            record_conflicts++;
          want = -1;
        end
        for (int k = 0; k < PACKERS; k++) begin
          automatic bit granted = dut.write_grant[k] && dut.write_bank[k] == 1'(b);
          if (granted != (k == want))
            fail($sformatf("bank %0d: grant to packer %0d is %0d, expected packer %0d", b, k, granted, want));
        end
        if (requests > 1)
          conflicts++;
        if (waiting > 0 && requests > waiting)
          age_conflicts++;
      end
    end
  end

  // Cases of a line whose answer is awaited, counted in cycles: a beat
  // waiting for a second chunk, a last beat waiting, a refusal, and a beat of
  // a refused line in the write stage
  int pending_chunk = 0;
  int pending_end = 0;
  int refusals = 0;
  int refused_writes = 0;
  int refused_complete = 0;
  int single_waits = 0;
  int single_refused_written = 0;

  for (genvar k = 0; k < PACKERS; k++) begin : g_cases
    always @(negedge clk) begin
      if (!reset) begin
        if (dut.g_front[k].u_front.stage == 4'd3 && dut.g_front[k].u_front.item_line_state == 2'd3)
          pending_chunk++;
        if (dut.g_front[k].u_front.stage == 4'd7 && dut.g_front[k].u_front.item_line_state == 2'd3)
          pending_end++;
        if (dut.g_front[k].u_front.refused != '0)
          refusals++;
        for (int s = 0; s < $bits(dut.g_front[k].u_front.refused); s++)
          if (dut.g_front[k].u_front.refused[s]
              && dut.g_front[k].u_front.entry_state[2 * (2 * s + dut.g_front[k].u_front.line_slot[s / 4]) +: 2] == 2'd2)
            refused_complete++;
        if (dut.g_front[k].u_front.stage == 4'd5 && !dut.g_front[k].u_front.item_live)
          refused_writes++;
        // A one-beat line written and still awaiting its answer, and one
        // refused after its write
        for (int p = 0; p < $bits(dut.g_front[k].u_front.single_written); p++)
          if (dut.g_front[k].u_front.single_written[p] && dut.g_front[k].u_front.line_state[2*p +: 2] == 2'd3)
            single_waits++;
        for (int s = 0; s < $bits(dut.g_front[k].u_front.refused); s++)
          if (dut.g_front[k].u_front.refused[s] && dut.g_front[k].u_front.line_single[s / 4]
              && dut.g_front[k].u_front.single_written[s / 4])
            single_refused_written++;
      end
    end
  end

  // Phases
  localparam int DROP_STREAM = 1;
  localparam int LATE_STREAM = 2;

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit answers_waiting();
    for (int p = 0; p < 4; p++)
      if (answers[p].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit drained();
    if (reading || answers_waiting())
      return 1'b0;
    for (int k = 0; k < PACKERS; k++)
      if (packer_items[k].size() > 0 || pk_valid[k])
        return 1'b0;
    for (int s = 0; s < 16; s++)
      if (want_chunks[s].size() > 0 || want_requests[s].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit, string what);
    int start = cycle;
    while (!drained()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not drain in %0d cycles", what, limit));
        for (int s = 0; s < 16; s++)
          if (want_chunks[s].size() > 0 || want_requests[s].size() > 0)
            $display("wcb_tb:   stream %0d: %0d chunks and %0d requests left", s, want_chunks[s].size(),
                     want_requests[s].size());
        return;
      end
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt_read));
    void'($urandom(seed));
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;

    // Line drop: once refused, a line of sixteen beats is taken one beat a
    // cycle
    plan_frame_start(DROP_STREAM, 7, 0);
    plan_line(DROP_STREAM, 512, 1'b1, 0, 0, -1);
    plan_line(DROP_STREAM, 64, 1'b0, FLAG_CRC, 0, -1);
    plan_frame_end(DROP_STREAM, 0, 0);
    merge_ports();
    wait_drained(2000, "line drop");
    begin
      automatic int dropped = 0;
      for (int b = 2; b < 16; b++) begin
        if (beat_cycles[DROP_STREAM][b-1] > refused_cycle[DROP_STREAM]) begin
          dropped++;
          if (beat_cycles[DROP_STREAM][b] != beat_cycles[DROP_STREAM][b-1] + 1)
            fail($sformatf("dropped beat %0d taken at cycle %0d, the one before at %0d", b,
                           beat_cycles[DROP_STREAM][b], beat_cycles[DROP_STREAM][b-1]));
        end
      end
      if (dropped < 8)
        fail($sformatf("only %0d beats of the refused line came after its refusal", dropped));
    end

    // Late answers: a refused line whose first chunk is complete before the
    // answer, a one-beat line refused after its write, an accepted line whose
    // ninth beat waits, an accepted one-beat line answered after its write,
    // and a one-beat line whose length in memory is longer than its beat
    plan_frame_start(LATE_STREAM, 8, 0);
    plan_late_line(LATE_STREAM, 320, 1'b1);
    plan_late_line(LATE_STREAM, 20, 1'b1);
    plan_late_line(LATE_STREAM, 300, 1'b0);
    plan_late_line(LATE_STREAM, 24, 1'b0);
    plan_line(LATE_STREAM, 64, 1'b0, 0, 0, -1);
    plan_line(LATE_STREAM, 12, 1'b0, FLAG_LENGTH, 0, -1, 64);
    plan_frame_end(LATE_STREAM, 0, 0);
    merge_ports();
    wait_drained(2000, "late answers");
    if (pending_chunk == 0 || pending_end == 0 || refused_complete == 0)
      fail($sformatf("late answers: %0d cycles waiting for a second chunk, %0d for a line end, %0d complete chunks refused",
                     pending_chunk, pending_end, refused_complete));
    if (single_waits == 0 || single_refused_written == 0)
      fail($sformatf("late answers: %0d cycles with a one-beat line written before its answer, %0d refused after their write",
                     single_waits, single_refused_written));

    // Forwarding and bank conflicts: the same beat of one stream per packer,
    // all in bank 0, offered together while one stream is probed
    for (int k = 0; k < PACKERS; k++)
      phase_streams.push_back((k == 0) ? 0 : 4 * ((4 * k + PACKERS - 1) / PACKERS));
    foreach (phase_streams[i]) begin
      plan_frame_start(phase_streams[i], 100 + i, 0);
      plan_line(phase_streams[i], 512, 1'b0, 0, 0, -1);
      plan_line(phase_streams[i], 256, 1'b0, 0, 0, 1);
      plan_frame_end(phase_streams[i], FLAG_ECC, 9);
    end
    merge_ports();
    begin
      automatic int start = cycle;
      automatic bit waiting = 1'b1;
      while (waiting && cycle - start < 2000) begin
        @(negedge clk);
        waiting = reading;
        foreach (phase_streams[i])
          if (want_chunks[phase_streams[i]].size() != 2 || beat_cycles[phase_streams[i]].size() != 16)
            waiting = 1'b1;
      end
    end
    probe_mode = 1'b1;
    for (int b = 0; b < 8; b++) begin
      automatic int start = cycle;
      automatic bit waiting = 1'b1;
      gate_level = b + 1;
      while (waiting && cycle - start < 500) begin
        @(negedge clk);
        waiting = 1'b0;
        foreach (phase_streams[i])
          if (beat_cycles[phase_streams[i]].size() < 17 + b)
            waiting = 1'b1;
      end
      wait_cycles(4);
    end
    wait_cycles(4);
    probe_mode = 1'b0;
    gate_level = 9;
    wait_drained(2000, "forwarding");

    begin
      automatic int checked = 0;
      // Slot 0 held beat b of the first line before beat b of the second
      foreach (probe_log[i]) begin
        automatic read_t read = probe_log[i];
        automatic int stream = read.entry / 2;
        automatic int taken = beat_cycles[stream][16 + read.beat];
        automatic logic [255:0] want = (read.cycle >= taken) ? packer_beat(stream, 16 + read.beat)
                                                             : packer_beat(stream, read.beat);
        if (read.data !== want)
          fail($sformatf("probe of stream %0d beat %0d at cycle %0d (taken at %0d) read %h, expected %h", stream,
                         read.beat, read.cycle, taken, read.data, want));
        checked++;
      end
      if (checked < 20)
        fail($sformatf("only %0d forwarding probes", checked));
      $display("wcb_tb: %0d forwarding probes, %0d bank conflicts, %0d with a waiting beat", checked, conflicts,
               age_conflicts);
      if (PACKERS > 1 && conflicts == 0)
        fail("no bank conflict was seen");
      if (PACKERS > 2 && age_conflicts == 0)
        fail("no waiting beat met a new one");
    end

    // Random traffic on every stream, with back pressure and late answers
    valid_percent = 70;
    late_answers = 1'b1;
    for (int frame = 0; frame < 3; frame++) begin
      for (int s = 0; s < 16; s++) begin
        if ((s + frame) % 3 == 2)
          continue;
        plan_frame_start(s, 200 + frame, 10);
        for (int line = 0; line < 3; line++) begin
          automatic int sizes [] = '{1, 31, 32, 33, 250, 256, 257, 300, 512, 700, 64, 160};
          automatic int roll = $urandom_range(99);
          if (roll < 10)
            plan_dropped_line(s, 10);
          else
            plan_line(s, sizes[$urandom_range(sizes.size() - 1)], roll < 25, (roll % 2) ? FLAG_CRC : 0, 10, -1);
        end
        if (!((s == 5 || s == 10) && frame == 2))
          plan_frame_end(s, (frame == 1) ? FLAG_ECC : 0, 10);
      end
    end
    merge_ports();
    gate_level = 10;
    wait_drained(20000, "random traffic");

    // Stop: streams 5 and 10 were left with their frames open. Stream 10's
    // lane saw a header ECC error in that frame, so its close carries ECC.
    plan_close(5, FLAG_STOPPED);
    stop_wanted[5] = 1'b1;
    wait_drained(2000, "stop");
    if (stop_close !== 16'd0)
      fail("stop request still raised");
    stream_ecc[10] = 1'b1;
    plan_close(10, FLAG_STOPPED | FLAG_ECC);
    stop_wanted[10] = 1'b1;
    wait_drained(2000, "stop after an ECC error");
    if (stop_close !== 16'd0)
      fail("stop request still raised after the ECC stop");
    stream_ecc[10] = 1'b0;

    // Late close: stream 0's close is answered 60 cycles late, and the
    // first chunk of a port 1 line flows meanwhile through the same packer
    valid_percent = 100;
    late_answers = 1'b0;
    plan_frame_start(0, 400, 20);
    plan_line(0, 64, 1'b0, 0, 20, -1);
    plan_late_frame_end(0, 0, 20);
    merge_ports();
    plan_frame_start(4, 401, 21);
    plan_line(4, 512, 1'b0, 0, 21, -1);
    plan_frame_end(4, 0, 21);
    merge_ports();
    late_close_beats = 0;
    gate_level = 20;
    while (!late_close_waiting && cycle < 1000000)
      @(negedge clk);
    gate_level = 21;
    wait_drained(2000, "late close");
    $display("wcb_tb: %0d beats taken on packer 0 while a close awaited its answer", late_close_beats);
    if (late_close_beats < 8)
      fail($sformatf("only %0d beats taken on packer 0 while a close awaited its answer", late_close_beats));

    // Late close again, now followed on port 0 by a line of the same stream,
    // which starts only after the record, in the other slot. Stream 2's frame
    // end waits behind that line in the packer.
    begin
      automatic int first_beats = beat_cycles[0].size();
      late_record_cycle = -1;
      plan_frame_start(0, 402, 23);
      plan_line(0, 64, 1'b0, 0, 23, -1);
      plan_frame_start(2, 403, 23);
      plan_late_frame_end(0, 0, 23);
      plan_frame_start(0, 404, 23);
      plan_line(0, 100, 1'b0, 0, 23, -1);
      plan_frame_end(0, 0, 23);
      plan_frame_end(2, 0, 23);
      merge_ports();
      gate_level = 23;
      wait_drained(2000, "late close and line");
      if (beat_cycles[0].size() < first_beats + 3 || beat_cycles[0][first_beats + 2] <= late_record_cycle)
        fail("stream 0's next line started before its record was written");
    end

    // Closes of two channels of port 0 outstanding at once. Stream 0's close
    // is answered 60 cycles late, and stream 2's frame end right behind it is
    // queued meanwhile, each record going into its own stream's slot. Stream
    // 0's next frame, which has no line, ends only after the late answer.
    begin
      automatic int overlaps = close_overlaps;
      plan_frame_start(0, 410, 24);
      plan_frame_start(2, 411, 24);
      plan_line(0, 64, 1'b0, 0, 24, -1);
      plan_line(2, 96, 1'b0, 0, 24, -1);
      plan_late_frame_end(0, 0, 24);
      plan_frame_end(2, FLAG_ECC, 24);
      plan_frame_start(0, 412, 24);
      plan_frame_end(0, 0, 24);
      plan_frame_start(2, 413, 24);
      plan_line(2, 40, 1'b0, 0, 24, -1);
      plan_frame_end(2, 0, 24);
      merge_ports();
      gate_level = 24;
      wait_drained(2000, "closes of two channels");
      if (close_overlaps == overlaps)
        fail("no two closes of one port outstanding at once");
    end

    // Frame starts with every lane held. A start is queued in its evaluation
    // cycle and frees the stage at once, so while its port's queue has room
    // a packer takes starts back to back, and four starts fill a port's
    // queue. A fifth start on port 0 then waits in the stage with its frame
    // number until the lane takes a request again.
    begin
      automatic int queued = starts_queued;
      ready_percent = 0;
      held_count = '{default: 0};
      held_kind = KIND_FRAME_START;
      held_phase = 1'b1;
      wait_cycles(4);
      for (int s = 0; s < 16; s++)
        if (s != 9)
          plan_frame_start(s, 600 + s, 25);
      merge_ports();
      gate_level = 25;
      wait_cycles(40);
      held_phase = 1'b0;
      if (starts_queued - queued != 15)
        fail($sformatf("%0d of 15 frame starts queued with every lane held", starts_queued - queued));
      for (int k = 0; k < PACKERS; k++)
        if (held_count[k] > 0 && held_last[k] - held_first[k] != held_count[k] - 1)
          fail($sformatf("packer %0d took %0d frame starts in %0d cycles with every lane held", k,
                         held_count[k], held_last[k] - held_first[k] + 1));
      plan_frame_start(0, 620, 26);
      merge_ports();
      gate_level = 26;
      wait_cycles(20);
      ready_percent = 70;
      for (int s = 0; s < 16; s++) begin
        if (s != 9) begin
          plan_line(s, 40, 1'b0, 0, 27, -1);
          plan_frame_end(s, 0, 27);
        end
      end
      merge_ports();
      gate_level = 27;
      wait_drained(4000, "starts with the lanes held");
    end

    // Dropped lines back to back. Each is queued in the cycle after its
    // evaluation and frees the stage in that cycle, so a packer takes one
    // every two cycles while the lanes keep up.
    begin
      ready_percent = 100;
      held_count = '{default: 0};
      held_kind = KIND_DROPPED_LINE;
      held_phase = 1'b1;
      for (int n = 0; n < 6; n++)
        for (int p = 0; p < 4; p++)
          plan_dropped_line(4 * p + 1, 28);
      merge_ports();
      gate_level = 28;
      wait_drained(2000, "dropped lines");
      held_phase = 1'b0;
      for (int k = 0; k < PACKERS; k++)
        if (held_count[k] > 1 && held_last[k] - held_first[k] != 2 * (held_count[k] - 1))
          fail($sformatf("packer %0d took %0d dropped lines in %0d cycles, expected one every two", k,
                         held_count[k], held_last[k] - held_first[k] + 1));
      ready_percent = 70;
    end

    // A held lane holds no other port's requests. Port 0's lane takes nothing
    // while ports 1 to 3 carry a frame each, with a frame start and a dropped
    // line of port 0 waiting in its queue.
    begin
      automatic int taken = requests_taken[0];
      automatic int start = cycle;
      automatic bit waiting = 1'b1;
      port_hold[0] = 1'b1;
      plan_frame_start(3, 700, 29);
      plan_dropped_line(3, 29);
      for (int p = 1; p < 4; p++) begin
        plan_frame_start(4 * p + 3, 700 + p, 29);
        plan_line(4 * p + 3, 300, 1'b0, 0, 29, -1);
        plan_line(4 * p + 3, 20, 1'b0, 0, 29, -1);
        plan_frame_end(4 * p + 3, 0, 29);
      end
      merge_ports();
      gate_level = 29;
      while (waiting && cycle - start < 2000) begin
        @(negedge clk);
        waiting = 1'b0;
        for (int p = 1; p < 4; p++)
          if (want_requests[4 * p + 3].size() > 0 || want_chunks[4 * p + 3].size() > 0)
            waiting = 1'b1;
      end
      if (waiting)
        fail("ports 1 to 3 waited behind port 0's held lane");
      if (requests_taken[0] != taken || want_requests[3].size() != 2 || !ag_req_queued[3])
        fail($sformatf("port 0's held lane took %0d requests, %0d of stream 3's are left", requests_taken[0] - taken,
                       want_requests[3].size()));
      port_hold[0] = 1'b0;
      wait_drained(2000, "held lane");
    end

    // Stop against frame end: a stop raised at a swept cycle from the first
    // beat of a four-beat line, whose frame end follows its last beat
    begin
      automatic int seen [int];
      race_stream = 9;
      for (int round = 0; round < 48; round++) begin
        automatic int delay = round % 16;
        automatic int start;
        stop_wanted[race_stream] = 1'b0;
        stop_done[race_stream] = 1'b0;
        race_first_cycle = -1;
        race_last_cycle = -1;
        race_end_cycle = -1;
        race_stop_cycle = -1;
        race_closes = 0;
        race_stopped = 1'b0;
        plan_frame_start(race_stream, 500 + round, 30 + round);
        plan_line(race_stream, 128, 1'b0, 0, 30 + round, -1);
        plan_racing_frame_end(race_stream, 30 + round);
        merge_ports();
        gate_level = 30 + round;
        start = cycle;
        while (race_first_cycle < 0 && cycle - start < 500)
          @(negedge clk);
        repeat (delay) @(negedge clk);
        stop_wanted[race_stream] = 1'b1;
        wait_drained(2000, "stop race");
        start = cycle;
        while ((race_end_cycle < 0 || race_closes < (race_stopped ? 2 : 1) || answers_waiting()
                || wcb_busy[race_stream]) && cycle - start < 500)
          @(negedge clk);
        wait_cycles(4);
        if (race_closes != (race_stopped ? 2 : 1))
          fail($sformatf("race round %0d: %0d closes, the first %s", round, race_closes,
                         race_stopped ? "STOPPED" : "the frame end's"));
        if (race_stop_cycle >= 0)
          seen[race_stop_cycle - race_last_cycle] = 1;
        $display("wcb_tb: race round %0d: stop raised %0d cycles after the last beat, frame end taken %0d cycles after it, %s first",
                 round, (race_stop_cycle >= 0) ? race_stop_cycle - race_last_cycle : 999,
                 race_end_cycle - race_last_cycle, race_stopped ? "STOPPED" : "the frame end's");
      end
      for (int offset = -2; offset <= 3; offset++)
        if (!seen.exists(offset))
          fail($sformatf("race: no stop raised %0d cycles after the line's last beat", offset));
      stop_wanted[race_stream] = 1'b0;
      race_stream = -1;
    end

    wait_cycles(10);
    if (wcb_busy !== 16'd0)
      fail($sformatf("streams still busy: %04x", wcb_busy));
    $display("wcb_tb: PACKERS=%0d, %0d chunks read, %0d reads", PACKERS, chunks_read, read_count);
    $display("wcb_tb: %0d cycles waiting for a second chunk and %0d for a line end on an answer, %0d refusals (%0d of a complete chunk), %0d writes of refused beats",
             pending_chunk, pending_end, refusals, refused_complete, refused_writes);
    $display("wcb_tb: %0d cycles with a one-beat line written before its answer, %0d refused after their write",
             single_waits, single_refused_written);
    $display("wcb_tb: %0d records written over a beat of their bank, %0d frame starts queued", record_conflicts,
             starts_queued);
    $display("wcb_tb: %0d closes queued while another of their port awaited its answer, %0d answers after a later request's",
             close_overlaps, answers_reordered);
    if (PACKERS > 1 && record_conflicts == 0)
      fail("no record met a beat of its bank");
    if (answers_reordered == 0)
      fail("no answers of different ports out of request order");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Beats offered by the packers, in order, per stream
  item_t offered [16][$];

  always @(negedge clk) begin
    for (int k = 0; k < PACKERS; k++)
      if (pk_valid[k] && pk_ready[k] && pk_item[k].kind == KIND_BEAT)
        offered[pk_item[k].stream].push_back(pk_item[k]);
  end

  function automatic logic [255:0] packer_beat(int stream, int index);
    return offered[stream][index].data;
  endfunction

  initial begin
    #200000;
    $display("wcb_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
