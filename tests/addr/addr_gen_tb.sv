// Unit testbench of the address generator: line and chunk addresses, overrun,
// status address and record, frame starts and drops, stops and events, and
// the four lanes side by side
`timescale 1ns/1ps

module addr_gen_tb;

  localparam [2:0] FRAME_START = 3'd0;
  localparam [2:0] LINE_OPEN = 3'd1;
  localparam [2:0] CHUNK_OPEN = 3'd2;
  localparam [2:0] LINE_END = 3'd3;
  localparam [2:0] FRAME_CLOSE = 3'd4;
  localparam [2:0] LINE_SINGLE = 3'd5;

  localparam [7:0] CRC = 8'h01;
  localparam [7:0] ECC = 8'h02;
  localparam [7:0] OVERFLOW = 8'h04;
  localparam [7:0] OVERRUN = 8'h08;
  localparam [7:0] NO_END = 8'h10;
  localparam [7:0] STOPPED = 8'h40;
  localparam [7:0] LENGTH = 8'h80;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Configuration
  logic [15:0]       cfg_enable = '0;
  logic [16*4-1:0]   cfg_ring_size = '0;
  logic [16*27-1:0]  cfg_stride = '0;
  logic [16*59-1:0]  cfg_status_base = '0;

  // Ring order as the descriptor engine samples it when the stream starts
  logic [16*4-1:0]   de_ring_order = {16{4'd1}};

  // Buffer side, one queue head per port
  logic [3:0]   ag_req_valid = '0;
  wire  [3:0]   ag_req_ready;
  logic [11:0]  ag_req_kind = '0;
  logic [7:0]   ag_req_channel = '0;
  logic [3:0]   ag_req_slot = '0;
  logic [67:0]  ag_req_bytes = '0;
  logic [23:0]  ag_req_received = '0;
  logic [31:0]  ag_req_flags = '0;
  logic [15:0]  ag_req_queued = '0;
  wire          ag_rsp_valid;
  wire          ag_rsp_accept;
  wire          ag_rsp_close;
  wire  [3:0]   ag_rsp_stream;
  wire  [143:0] ag_rsp_record;
  wire  [31:0]  ag_addr_ok;
  wire  [15:0]  stop_close;

  // Egress side
  logic [4:0]   ck_addr_sel = '0;
  wire  [63:5]  ck_addr;
  logic         ck_free_valid = 1'b0;
  logic [4:0]   ck_free_entry = '0;
  logic         ck_free_status = 1'b0;

  // Descriptor engine side
  logic [15:0]  de_avail = '0;
  wire          take_valid;
  logic         take_ready = 1'b0;
  wire  [3:0]   take_stream;
  logic         de_desc_valid = 1'b0;
  logic [3:0]   de_desc_stream = '0;
  logic [63:5]  de_desc_buffer = '0;
  logic [31:5]  de_desc_length = '0;
  logic [15:0]  de_desc_index = '0;

  wire  [15:0]  ev_frame_done;
  wire  [15:0]  ev_frame_dropped;
  wire  [15:0]  ev_line_dropped;
  wire  [15:0]  st_frame_open;
  wire  [15:0]  ag_idle;

  addr_gen dut (
    .clk              (clk),
    .reset            (reset),
    .test_en          (1'b0),
    .cfg_enable       (cfg_enable),
    .cfg_stride       (cfg_stride),
    .cfg_status_base  (cfg_status_base),
    .ag_req_valid     (ag_req_valid),
    .ag_req_ready     (ag_req_ready),
    .ag_req_kind      (ag_req_kind),
    .ag_req_channel   (ag_req_channel),
    .ag_req_slot      (ag_req_slot),
    .ag_req_bytes     (ag_req_bytes),
    .ag_req_received  (ag_req_received),
    .ag_req_flags     (ag_req_flags),
    .ag_req_queued    (ag_req_queued),
    .ag_rsp_valid     (ag_rsp_valid),
    .ag_rsp_accept    (ag_rsp_accept),
    .ag_rsp_close     (ag_rsp_close),
    .ag_rsp_stream    (ag_rsp_stream),
    .ag_rsp_record    (ag_rsp_record),
    .ag_addr_ok       (ag_addr_ok),
    .stop_close       (stop_close),
    .ck_addr_sel      (ck_addr_sel),
    .ck_addr          (ck_addr),
    .ck_free_valid    (ck_free_valid),
    .ck_free_entry    (ck_free_entry),
    .ck_free_status   (ck_free_status),
    .de_avail         (de_avail),
    .take_valid       (take_valid),
    .take_ready       (take_ready),
    .take_stream      (take_stream),
    .de_desc_valid    (de_desc_valid),
    .de_desc_stream   (de_desc_stream),
    .de_desc_buffer   (de_desc_buffer),
    .de_desc_length   (de_desc_length),
    .de_desc_index    (de_desc_index),
    .de_ring_order    (de_ring_order),
    .ev_frame_done    (ev_frame_done),
    .ev_frame_dropped (ev_frame_dropped),
    .ev_line_dropped  (ev_line_dropped),
    .st_frame_open    (st_frame_open),
    .ag_idle          (ag_idle)
  );

  int errors = 0;
  int checks = 0;
  int chunks_checked = 0;
  int records_checked = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 30)
        $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Descriptor engine model: a queue of descriptors per stream, handed out
  // by the take port, each after a random delay, with the consumed count as
  // index. Takes may follow each other before their descriptors come, and a
  // held stream's descriptor waits while the others pass it.
  typedef struct {
    int          stream;
    int          due;
    logic [63:0] buffer;
    logic [31:0] length;
    logic [15:0] index;
  } delivery_t;

  logic [63:0] desc_buffer [16][$];
  logic [31:0] desc_length [16][$];
  delivery_t   deliveries [$];
  int unsigned consumed [16];
  bit          desc_hold [16];
  bit          start_waiting [16];
  int          start_taken_cycle [16];
  int          take_asked_cycle [16];

  initial begin : descriptor_engine
    int s;
    forever begin
      @(negedge clk);
      de_desc_valid = 1'b0;
      de_desc_stream = 4'($urandom);
      for (int n = 0; n < deliveries.size(); n++) begin
        if (deliveries[n].due <= cycle && !desc_hold[deliveries[n].stream]) begin
          de_desc_valid = 1'b1;
          de_desc_stream = 4'(deliveries[n].stream);
          de_desc_buffer = deliveries[n].buffer[63:5];
          de_desc_length = deliveries[n].length[31:5];
          de_desc_index = deliveries[n].index;
          deliveries.delete(n);
          break;
        end
      end
      take_ready = ($urandom_range(0, 3) != 0);
      #0.1;
      if (!reset && take_valid) begin
        s = take_stream;
        if (take_asked_cycle[s] < 0)
          take_asked_cycle[s] = cycle;
      end
      if (!reset && take_valid && take_ready) begin
        s = take_stream;
        check(start_waiting[s], $sformatf("take of stream %0d with no frame start waiting for one", s));
        start_waiting[s] = 1'b0;
        if (desc_buffer[s].size() == 0) begin
          check(1'b0, $sformatf("take of stream %0d with no descriptor", s));
        end else begin
          deliveries.push_back('{stream: s, due: cycle + 1 + $urandom_range(0, 3), buffer: desc_buffer[s].pop_front(),
                                 length: desc_length[s].pop_front(), index: consumed[s][15:0]});
          consumed[s]++;
        end
      end
    end
  end

  // Request queues of the four ports. A task queues a request at a negedge,
  // the driver offers the port's head after it, and the head leaves at the
  // next edge if the lane is ready. The fields of an empty port are random.
  typedef struct {
    logic [2:0]  kind;
    int          stream;
    bit          slot;
    logic [16:0] bytes;
    logic [5:0]  received;
    logic [7:0]  flags;
  } request_t;

  typedef struct {
    int  stream;
    bit  close;
    bit  slot;
    int  order;
  } awaited_t;

  request_t port_queue [4][$];
  bit       port_held [4];
  int       queued_count [4];
  int       taken_count [4];
  awaited_t awaited [4][$];
  int       taken_order = 0;
  string    order [$];

  always @(negedge clk) begin
    #0.05;
    for (int s = 0; s < 16; s++)
      de_avail[s] = (desc_buffer[s].size() != 0);
    ag_req_queued = '0;
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() != 0 && !port_held[p]) begin
        ag_req_valid[p] = 1'b1;
        ag_req_kind[3*p +: 3] = port_queue[p][0].kind;
        ag_req_channel[2*p +: 2] = 2'(port_queue[p][0].stream);
        ag_req_slot[p] = port_queue[p][0].slot;
        ag_req_bytes[17*p +: 17] = port_queue[p][0].bytes;
        ag_req_received[6*p +: 6] = port_queue[p][0].received;
        ag_req_flags[8*p +: 8] = port_queue[p][0].flags;
      end else begin
        ag_req_valid[p] = 1'b0;
        ag_req_kind[3*p +: 3] = 3'($urandom);
        ag_req_channel[2*p +: 2] = 2'($urandom);
        ag_req_slot[p] = 1'($urandom);
        ag_req_bytes[17*p +: 17] = 17'($urandom);
        ag_req_received[6*p +: 6] = 6'($urandom);
        ag_req_flags[8*p +: 8] = 8'($urandom);
      end
      for (int n = 0; n < port_queue[p].size(); n++)
        ag_req_queued[port_queue[p][n].stream] = 1'b1;
    end
    #0.05;
    if (!reset) begin
      for (int p = 0; p < 4; p++) begin
        if (ag_req_valid[p] && ag_req_ready[p]) begin
          automatic request_t taken = port_queue[p].pop_front();
          automatic int s = taken.stream;
          taken_count[p]++;
          order.push_back($sformatf("request %0d %0d", taken.kind, s));
          if (taken.kind == LINE_OPEN || taken.kind == LINE_SINGLE || taken.kind == FRAME_CLOSE) begin
            awaited[p].push_back('{stream: s, close: (taken.kind == FRAME_CLOSE), slot: taken.slot, order: taken_order});
            taken_order++;
          end
          if (taken.kind == FRAME_START) begin
            start_waiting[s] = 1'b1;
            start_taken_cycle[s] = cycle;
            take_asked_cycle[s] = -1;
          end
        end
      end
    end
  end

  // Queues a request and gives its number on its port
  function automatic int queue_request(input logic [2:0] kind, input int s, input bit slot, input logic [16:0] bytes,
                                       input logic [7:0] flags, input logic [5:0] received);
    int p = s / 4;
    port_queue[p].push_back('{kind: kind, stream: s, slot: slot, bytes: bytes, received: received, flags: flags});
    queued_count[p]++;
    return queued_count[p] - 1;
  endfunction

  // Queues a request and waits until its lane takes it
  task automatic request(input logic [2:0] kind, input int s, input bit slot, input logic [16:0] bytes,
                         input logic [7:0] flags, input logic [5:0] received);
    int number;
    int waited = 0;
    repeat ($urandom_range(0, 2)) @(negedge clk);
    @(negedge clk);
    number = queue_request(kind, s, slot, bytes, flags, received);
    while (taken_count[s / 4] <= number && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    check(taken_count[s / 4] > number,
          $sformatf("port %0d: request kind %0d of stream %0d not taken within 300 cycles", s / 4, kind, s));
  endtask

  // The first COUNT entries of the order of requests taken
  function automatic string order_text(input int count);
    order_text = "";
    for (int n = 0; n < count && n < order.size(); n++)
      order_text = {order_text, (n == 0) ? "" : ", ", order[n]};
  endfunction

  task automatic check_order(input string what, input string expected);
    int count = 1;
    foreach (expected[n])
      count += (expected[n] == ",");
    check(order_text(count) == expected, $sformatf("order %s: %s, expected %s", what, order_text(count), expected));
  endtask

  // Answers, checked against their port's requests in order, with records
  // to one bank at least three cycles apart
  typedef struct {
    bit           accept;
    logic [143:0] record;
  } answer_t;

  answer_t answers [16][$];
  int      last_record [2] = '{-10, -10};
  int      last_order = -1;
  int      answers_reordered = 0;

  always @(posedge clk) begin
    #0.2;
    if (!reset && ag_rsp_valid) begin
      automatic int s = ag_rsp_stream;
      automatic int p = s / 4;
      check(!$isunknown({ag_rsp_accept, ag_rsp_close, ag_rsp_stream}),
            $sformatf("answer with accept %b close %b stream %b", ag_rsp_accept, ag_rsp_close, ag_rsp_stream));
      if (awaited[p].size() == 0) begin
        check(1'b0, $sformatf("port %0d: answer for stream %0d with no request awaiting one", p, s));
      end else begin
        automatic awaited_t head = awaited[p].pop_front();
        check(head.stream == s && head.close == ag_rsp_close,
              $sformatf("port %0d: answer for stream %0d (close %0d), expected stream %0d (close %0d) first", p, s,
                        ag_rsp_close, head.stream, head.close));
        if (head.order < last_order)
          answers_reordered++;
        last_order = head.order;
        if (ag_rsp_close && ag_rsp_accept) begin
          check(cycle - last_record[head.slot] >= 3,
                $sformatf("records to bank %0d at cycles %0d and %0d, fewer than three apart", head.slot,
                          last_record[head.slot], cycle));
          check(!$isunknown(ag_rsp_record), $sformatf("stream %0d record %h", s, ag_rsp_record));
          last_record[head.slot] = cycle;
        end
      end
      answers[s].push_back('{accept: ag_rsp_accept, record: ag_rsp_record});
    end
  end

  task automatic response(input int s, output bit accept, output logic [143:0] record);
    int waited = 0;
    while (answers[s].size() == 0 && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    check(answers[s].size() != 0, $sformatf("stream %0d: no answer within 60 cycles", s));
    accept = 1'b0;
    record = '0;
    if (answers[s].size() != 0) begin
      accept = answers[s][0].accept;
      record = answers[s][0].record;
      void'(answers[s].pop_front());
    end
  endtask

  // Event counters
  int frame_done_seen [16];
  int frame_dropped_seen [16];
  int line_dropped_seen [16];

  always @(negedge clk) begin
    if (!reset) begin
      for (int s = 0; s < 16; s++) begin
        frame_done_seen[s] += ev_frame_done[s];
        frame_dropped_seen[s] += ev_frame_dropped[s];
        line_dropped_seen[s] += ev_line_dropped[s];
      end
    end
  end

  // Unknown bits after reset: handshakes, flags and events in every cycle,
  // the taken stream when valid
  always @(negedge clk) begin
    if (!reset) begin
      check(!$isunknown({ag_req_ready, ag_rsp_valid, ag_addr_ok, stop_close, take_valid}),
            $sformatf("unknown handshake or flag: ready %b answer %b address %b stop %b take %b",
                      ag_req_ready, ag_rsp_valid, ag_addr_ok, stop_close, take_valid));
      check(!$isunknown({ev_frame_done, ev_frame_dropped, ev_line_dropped, st_frame_open, ag_idle}),
            $sformatf("unknown event or state: done %b dropped %b lines %b open %b idle %b", ev_frame_done,
                      ev_frame_dropped, ev_line_dropped, st_frame_open, ag_idle));
      check(!(take_valid && $isunknown(take_stream)), $sformatf("take of stream %b", take_stream));
    end
  end

  // Lanes meeting at the shared take, context RAM ports and answer bus. No
  // lane's answer waits more than 16 cycles for its grant. At the write
  // port a binding's placement meets the other lanes' line advances, and
  // line advances meet each other. Writes of both kinds are granted beside
  // another lane's placement read.
  int take_meets = 0;
  int read_meets = 0;
  int write_meets = 0;
  int bind_meets = 0;
  int advance_meets = 0;
  int bind_read_meets = 0;
  int advance_read_meets = 0;
  int answer_meets = 0;
  int answers_held = 0;
  int reads_deferred = 0;
  int late_checks = 0;
  int status_behind = 0;
  int closes_waited = 0;
  int answer_wait [4];

  // Lane states seen by the bench: a line's advance, a line at the head in
  // the cycle after the lane's own write, a line checked from its copy of
  // the placement, a status address written while the lane serves its next
  // request, and a close taken before its stream's status address is
  // written
  logic [3:0] lane_advance;
  logic [3:0] lane_read_deferred;
  logic [3:0] lane_late_check;
  logic [3:0] lane_status_behind;
  logic [3:0] lane_close_early;

  for (genvar p = 0; p < 4; p++) begin : g_probe
    assign lane_advance[p] = (dut.g_lane[p].u_lane.state == 4'd7);
    assign lane_read_deferred[p] = dut.g_lane[p].u_lane.lane_free && dut.g_lane[p].u_lane.req_valid
                                 && dut.g_lane[p].u_lane.head_line && dut.g_lane[p].u_lane.wrote;
    assign lane_late_check[p] = dut.g_lane[p].u_lane.late_check;
    assign lane_status_behind[p] = dut.g_lane[p].u_lane.status_due && !dut.g_lane[p].u_lane.lane_free;
    assign lane_close_early[p] = dut.g_lane[p].u_lane.request_taken && dut.g_lane[p].u_lane.bound
                               && (dut.g_lane[p].u_lane.req_kind == FRAME_CLOSE);
  end

  always @(negedge clk) begin
    if (!reset) begin
      take_meets += ($countones(dut.take_request) > 1);
      read_meets += ($countones(dut.read_request) > 1);
      write_meets += ($countones(dut.write_request) > 1);
      bind_meets += (dut.write_now != 4'd0) && ($countones(dut.write_request) > 1);
      advance_meets += ($countones(lane_advance) > 1);
      bind_read_meets += (dut.write_now != 4'd0) && ((dut.read_grant & ~dut.write_now) != 4'd0);
      advance_read_meets += ((dut.write_grant & lane_advance) != 4'd0)
                          && ((dut.read_grant & ~dut.write_grant) != 4'd0);
      answer_meets += ($countones(dut.rsp_request) > 1);
      answers_held += (dut.rsp_blocked != 4'd0);
      reads_deferred += (lane_read_deferred != 4'd0);
      late_checks += (lane_late_check != 4'd0);
      status_behind += (lane_status_behind != 4'd0);
      closes_waited += (lane_close_early != 4'd0);
      for (int p = 0; p < 4; p++) begin
        answer_wait[p] = (dut.rsp_request[p] && !dut.rsp_grant[p]) ? answer_wait[p] + 1 : 0;
        check(answer_wait[p] <= 16, $sformatf("lane %0d: answer waits %0d cycles for its grant", p, answer_wait[p]));
      end
    end
  end

  // Reference model of each stream. Each task settles the stream's model
  // before it queues its request, so requests of one port may be queued
  // together in the order of their tasks.
  bit          model_open [16];
  bit          model_held_slot [16];
  logic [63:0] model_held_status [16];
  logic [63:0] model_buffer [16];
  logic [31:0] model_length [16];
  logic [31:0] model_stride [16];
  logic [63:0] model_status [16];
  int unsigned model_line [16];
  logic [31:0] model_written [16];
  logic [31:0] model_dropped [16];
  logic [31:0] model_bytes [16];
  logic [7:0]  model_flags [16];
  logic [15:0] model_frame [16];
  logic [15:0] model_index [16];
  logic [3:0]  model_ring_size [16];
  bit          model_slot [16];
  bit          model_entry_written [16];
  bit          model_previous_valid [16];
  logic [15:0] model_previous_frame [16];
  logic [15:0] model_previous_index [16];
  logic [63:0] chunk_seen [16];
  int          frames_dropped_expected [16];
  int          lines_dropped_expected [16];
  int          frames_done_expected [16];

  // The chunk address port and the free port of egress serve one task at a
  // time, and the lines of one port do not interleave, as in the buffer
  semaphore egress_port = new(1);
  semaphore line_lock [4];

  // Stimulus
  task automatic configure(input int s, input logic [31:0] stride, input logic [63:0] status_base,
                           input logic [3:0] ring_size);
    @(negedge clk);
    cfg_stride[s*27 +: 27] = stride[31:5];
    cfg_status_base[s*59 +: 59] = status_base[63:5];
    cfg_ring_size[s*4 +: 4] = ring_size;
  endtask

  task automatic enable(input int s, input bit on);
    @(negedge clk);
    if (on && !cfg_enable[s]) begin
      model_ring_size[s] = cfg_ring_size[s*4 +: 4];
      de_ring_order[s*4 +: 4] = (model_ring_size[s] == 4'd0) ? 4'd1 : model_ring_size[s];
    end
    cfg_enable[s] = on;
  endtask

  task automatic post(input int s, input logic [63:0] buffer, input logic [31:0] length);
    desc_buffer[s].push_back(buffer);
    desc_length[s].push_back(length);
  endtask

  // Checks the address of a chunk that was opened in SLOT and frees it
  task automatic opened_chunk(input int s, input bit slot, input logic [63:0] expected, input bit status);
    logic [4:0] entry;
    int waited = 0;
    entry = {s[3:0], slot};
    while (!ag_addr_ok[entry] && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    check(waited <= 4, $sformatf("address of entry %0d late, %0d cycles", entry, waited));
    egress_port.get(1);
    ck_addr_sel = entry;
    #0.1;
    chunks_checked++;
    chunk_seen[s] = {ck_addr, 5'd0};
    check({ck_addr, 5'd0} == expected,
          $sformatf("stream %0d chunk address %h, expected %h", s, {ck_addr, 5'd0}, expected));
    @(negedge clk);
    ck_free_valid = 1'b1;
    ck_free_entry = entry;
    ck_free_status = status;
    @(negedge clk);
    ck_free_valid = 1'b0;
    ck_free_status = 1'b0;
    check(!ag_addr_ok[entry], "address flag not cleared at free");
    egress_port.put(1);
  endtask

  // Opens one chunk, checks its address through the egress port and frees it
  task automatic chunk(input int s, input bit slot, input logic [63:0] expected);
    request(CHUNK_OPEN, s, slot, 17'($urandom), 8'($urandom), 6'($urandom));
    check(!ag_addr_ok[{s[3:0], slot}], "address flag not cleared at open");
    opened_chunk(s, slot, expected, 1'b0);
  endtask

  // Model of a frame start. The number and index of the last frame bound
  // stay in the stream's flops until the next binding writes over them.
  task automatic plan_start(input int s, input logic [15:0] frame);
    bit bound;
    bound = cfg_enable[s] && (desc_buffer[s].size() != 0);
    if (bound) begin
      model_previous_frame[s] = model_frame[s];
      model_previous_index[s] = model_index[s];
      model_previous_valid[s] = model_entry_written[s];
      model_entry_written[s] = 1'b1;
      model_open[s] = 1'b1;
      model_buffer[s] = {desc_buffer[s][0][63:5], 5'd0};
      model_length[s] = {desc_length[s][0][31:5], 5'd0};
      model_stride[s] = {cfg_stride[s*27 +: 27], 5'd0};
      model_index[s] = consumed[s][15:0];
      model_status[s] = {cfg_status_base[s*59 +: 59], 5'd0}
                      + 64'(32 * (consumed[s] % (1 << ((model_ring_size[s] == 0) ? 1 : model_ring_size[s]))));
      model_frame[s] = frame;
      model_line[s] = 0;
      model_written[s] = 0;
      model_dropped[s] = 0;
      model_bytes[s] = 0;
      model_flags[s] = 0;
    end else begin
      model_open[s] = 1'b0;
      if (cfg_enable[s])
        frames_dropped_expected[s]++;
    end
  endtask

  task automatic frame_start(input int s, input logic [15:0] frame);
    plan_start(s, frame);
    request(FRAME_START, s, 1'($urandom), {1'($urandom), frame}, 8'($urandom), 6'($urandom));
  endtask

  // Model of a line open or one-beat line: whether it fits, and its counts
  typedef struct {
    bit          accept;
    bit          past_end;
    int          number;
    logic [15:0] frame;
    logic [63:0] base;
    logic [63:0] previous;
  } line_plan_t;

  task automatic plan_line(input int s, input int bytes, input int received, input logic [7:0] flags,
                           output line_plan_t plan);
    logic [63:0] offset;
    bit fits;
    bit accept;
    offset = 64'(model_line[s]) * 64'(model_stride[s]);
    fits = (offset + 64'(bytes) <= 64'(model_length[s]));
    accept = model_open[s] && cfg_enable[s] && fits;
    plan.accept = accept;
    plan.past_end = model_open[s] && cfg_enable[s] && !fits;
    plan.number = model_open[s] ? int'(model_line[s]) : -1;
    plan.frame = model_frame[s];
    plan.base = model_buffer[s] + offset;
    plan.previous = plan.base - 64'(model_stride[s]);
    if (!accept) begin
      lines_dropped_expected[s]++;
      if (model_open[s] && cfg_enable[s]) begin
        model_dropped[s]++;
        model_flags[s] |= OVERRUN;
      end
    end else begin
      model_written[s]++;
      model_bytes[s] += received;
      model_flags[s] |= flags & (CRC | OVERFLOW | LENGTH);
    end
    if (model_open[s])
      model_line[s]++;
  endtask

  // Placement by its symptoms: a frame's first line not placed from its
  // descriptor, a line placed where the line before it was (a stale
  // placement read), and a line accepted past its buffer's end. The chunk
  // address is known only for a line that was expected to fit.
  function automatic string placed_text(input bit accept, input bit expected, input logic [63:0] address);
    if (!accept)
      placed_text = "refused";
    else if (expected)
      placed_text = $sformatf("placed at %h", address);
    else
      placed_text = "accepted";
  endfunction

  task automatic placement_checks(input int s, input line_plan_t plan, input bit accept);
    logic [63:0] seen;
    seen = chunk_seen[s];
    if (plan.number == 0)
      check(accept == plan.accept && (!accept || seen == plan.base),
            $sformatf("stream %0d first line of frame %0d %s, expected %s from its descriptor", s, plan.frame,
                      placed_text(accept, plan.accept, seen), placed_text(plan.accept, 1'b1, plan.base)));
    if (plan.number > 0 && accept && plan.accept)
      check(seen == plan.base || seen != plan.previous,
            $sformatf("stream %0d line %0d placed at %h, where line %0d was placed", s, plan.number, seen,
                      plan.number - 1));
    check(!(accept && plan.past_end),
          $sformatf("stream %0d line %0d of frame %0d accepted past its buffer's end", s, plan.number, plan.frame));
  endtask

  // One line: open with its first chunk, the later chunks, end. Each chunk
  // takes the stream's next slot.
  task automatic line(input int s, input int bytes, input logic [7:0] flags);
    bit accept;
    bit expected;
    bit slot;
    logic [143:0] record;
    logic [63:0] base;
    line_plan_t plan;
    line_lock[s / 4].get(1);
    slot = model_slot[s];
    plan_line(s, bytes, bytes, flags, plan);
    expected = plan.accept;
    base = plan.base;
    if (expected)
      for (int k = 0; k == 0 || k * 256 < bytes; k++)
        model_slot[s] = ~model_slot[s];
    request(LINE_OPEN, s, slot, bytes[16:0], 8'($urandom), 6'($urandom));
    response(s, accept, record);
    check(accept == expected, $sformatf("stream %0d line accept %0d, expected %0d", s, accept, expected));
    if (!expected) begin
      repeat (3) @(negedge clk);
      check(!ag_addr_ok[{s[3:0], slot}], $sformatf("stream %0d refused line has a chunk address", s));
    end else begin
      opened_chunk(s, slot, base, 1'b0);
    end
    placement_checks(s, plan, accept);
    if (expected) begin
      for (int k = 1; k * 256 < bytes; k++)
        chunk(s, slot ^ k[0], base + 64'(256 * k));
      request(LINE_END, s, 1'($urandom), bytes[16:0], flags, 6'($urandom));
    end
    line_lock[s / 4].put(1);
  endtask

  // A line of one beat, opened and ended by one request. The room check
  // takes the line's length, the record counts the bytes of the beat.
  task automatic single_line(input int s, input int bytes, input int received, input logic [7:0] flags);
    bit accept;
    bit expected;
    bit slot;
    logic [143:0] record;
    logic [63:0] base;
    line_plan_t plan;
    line_lock[s / 4].get(1);
    slot = model_slot[s];
    plan_line(s, bytes, received, flags, plan);
    expected = plan.accept;
    base = plan.base;
    if (expected)
      model_slot[s] = ~model_slot[s];
    request(LINE_SINGLE, s, slot, bytes[16:0], flags, received[5:0]);
    response(s, accept, record);
    check(accept == expected, $sformatf("stream %0d one-beat line accept %0d, expected %0d", s, accept, expected));
    if (!expected) begin
      repeat (3) @(negedge clk);
      check(!ag_addr_ok[{s[3:0], slot}], $sformatf("stream %0d refused one-beat line has a chunk address", s));
    end else begin
      opened_chunk(s, slot, base, 1'b0);
    end
    placement_checks(s, plan, accept);
    line_lock[s / 4].put(1);
  endtask

  // Queues requests of one port in one cycle and waits until its lane has
  // taken them all
  task automatic request_together(input request_t burst [$]);
    int p;
    int last;
    int waited = 0;
    p = burst[0].stream / 4;
    repeat ($urandom_range(0, 2)) @(negedge clk);
    @(negedge clk);
    foreach (burst[n])
      last = queue_request(burst[n].kind, burst[n].stream, burst[n].slot, burst[n].bytes, burst[n].flags,
                           burst[n].received);
    while (taken_count[p] <= last && waited < 300) begin
      @(negedge clk);
      waited++;
    end
    check(taken_count[p] > last,
          $sformatf("port %0d: %0d requests queued together not taken within 300 cycles", p, burst.size()));
  endtask

  // Two one-beat lines of a stream queued together, after its frame start
  // if START is set. The buffer sends a one-beat line without waiting for
  // the answer before. The second line follows the first line's placement
  // write at once, and its read must wait a cycle for that write to land.
  task automatic single_pair(input int s, input bit start, input logic [15:0] frame, input int bytes);
    request_t burst [$];
    line_plan_t plan [2];
    bit slot [2];
    bit accept;
    logic [143:0] record;
    line_lock[s / 4].get(1);
    if (start) begin
      plan_start(s, frame);
      burst.push_back('{kind: FRAME_START, stream: s, slot: 1'($urandom), bytes: {1'($urandom), frame},
                        received: 6'($urandom), flags: 8'($urandom)});
    end
    for (int k = 0; k < 2; k++) begin
      automatic int received = $urandom_range(1, 32);
      automatic logic [7:0] flags = 8'($urandom) & (CRC | OVERFLOW | LENGTH);
      slot[k] = model_slot[s];
      plan_line(s, bytes, received, flags, plan[k]);
      if (plan[k].accept)
        model_slot[s] = ~model_slot[s];
      burst.push_back('{kind: LINE_SINGLE, stream: s, slot: slot[k], bytes: 17'(bytes), received: 6'(received),
                        flags: flags});
    end
    request_together(burst);
    for (int k = 0; k < 2; k++) begin
      response(s, accept, record);
      check(accept == plan[k].accept,
            $sformatf("stream %0d one-beat line accept %0d, expected %0d", s, accept, plan[k].accept));
      if (plan[k].accept)
        opened_chunk(s, slot[k], plan[k].base, 1'b0);
      placement_checks(s, plan[k], accept);
    end
    repeat (3) @(negedge clk);
    for (int k = 0; k < 2; k++)
      if (!plan[k].accept)
        check(!ag_addr_ok[{s[3:0], slot[k]}], $sformatf("stream %0d refused one-beat line has a chunk address", s));
    line_lock[s / 4].put(1);
  endtask

  // A long packet that the packer dropped, with no line open
  task automatic dropped_line(input int s);
    lines_dropped_expected[s]++;
    if (model_open[s] && cfg_enable[s]) begin
      model_dropped[s]++;
      model_flags[s] |= LENGTH;
    end
    request(LINE_END, s, 1'($urandom), 17'd0, LENGTH, 6'($urandom));
  endtask

  // Close and record. An accepted close opens the status chunk in the slot
  // that it names, which the bench frees at once or holds while the stream
  // goes on in its other slot.
  task automatic frame_close(input int s, input logic [7:0] flags, input bit status_now);
    bit accept;
    bit expected_accept;
    bit slot;
    logic [143:0] record;
    logic [143:0] expected;
    logic [63:0] status;
    bit previous_valid;
    logic [15:0] previous_frame;
    logic [15:0] previous_index;
    slot = model_slot[s];
    expected_accept = model_open[s];
    expected = {model_index[s], model_bytes[s], model_dropped[s], model_written[s],
                model_flags[s] | flags, 4'd0, 4'(s), model_frame[s]};
    status = model_status[s];
    previous_valid = model_previous_valid[s];
    previous_frame = model_previous_frame[s];
    previous_index = model_previous_index[s];
    model_open[s] = 1'b0;
    if (expected_accept)
      model_slot[s] = ~slot;
    if (expected_accept && !status_now) begin
      model_held_slot[s] = slot;
      model_held_status[s] = status;
    end
    request(FRAME_CLOSE, s, slot, 17'($urandom), flags, 6'($urandom));
    check(!ag_addr_ok[{s[3:0], slot}], "address flag not cleared at close");
    response(s, accept, record);
    check(accept == expected_accept, $sformatf("stream %0d close accept %0d", s, accept));
    if (expected_accept) begin
      records_checked++;
      check(record == expected, $sformatf("stream %0d record\n  got      %h\n  expected %h", s, record, expected));
      check(!(previous_valid && record != expected && record[15:0] == previous_frame
              && record[143:128] == previous_index),
            $sformatf("stream %0d record of frame %0d carries number %0d and index %0d of the frame before", s,
                      expected[15:0], previous_frame, previous_index));
      if (status_now) begin
        opened_chunk(s, slot, status, 1'b1);
        frames_done_expected[s]++;
      end
    end else begin
      repeat (3) @(negedge clk);
      check(!ag_addr_ok[{s[3:0], slot}], $sformatf("stream %0d refused close has a chunk address", s));
    end
  endtask

  // The held status chunk, checked and freed
  task automatic status_chunk(input int s);
    logic [4:0] entry;
    entry = {s[3:0], model_held_slot[s]};
    check(ag_addr_ok[entry], $sformatf("stream %0d held status chunk lost its address flag", s));
    egress_port.get(1);
    ck_addr_sel = entry;
    #0.1;
    chunks_checked++;
    check({ck_addr, 5'd0} == model_held_status[s],
          $sformatf("stream %0d status chunk address %h, expected %h", s, {ck_addr, 5'd0}, model_held_status[s]));
    @(negedge clk);
    ck_free_valid = 1'b1;
    ck_free_entry = entry;
    ck_free_status = 1'b1;
    @(negedge clk);
    ck_free_valid = 1'b0;
    ck_free_status = 1'b0;
    egress_port.put(1);
    frames_done_expected[s]++;
  endtask

  // One random frame of a stream, with every kind of line
  task automatic random_frame(input int s, input int most_lines, input bit stop_sometimes);
    int lines;
    logic [63:0] buffer;
    logic [31:0] length;
    if (!cfg_enable[s]) begin
      configure(s, 32'($urandom_range(0, 600)) * 32, {$urandom, $urandom} & ~64'h1f, 4'($urandom_range(0, 15)));
      enable(s, 1'b1);
    end
    buffer = {$urandom, $urandom} & ~64'h1f;
    if ($urandom_range(0, 3) == 0)
      buffer[11:0] = 12'hfe0;
    length = 32'($urandom_range(0, 40000)) & ~32'h1f;
    if ($urandom_range(0, 7) != 0)
      post(s, buffer, length);
    frame_start(s, 16'($urandom));
    lines = $urandom_range(0, most_lines);
    for (int n = 0; n < lines; n++) begin
      automatic int roll = $urandom_range(0, 9);
      if (roll == 0)
        dropped_line(s);
      else if (roll < 4)
        single_line(s, $urandom_range(0, 64), $urandom_range(1, 32), 8'($urandom) & (CRC | OVERFLOW | LENGTH));
      else
        line(s, $urandom_range(0, 3000), 8'($urandom) & (CRC | OVERFLOW | LENGTH));
    end
    frame_close(s, 8'($urandom) & (ECC | NO_END), 1'b1);
    if (stop_sometimes && $urandom_range(0, 7) == 0) begin
      enable(s, 1'b0);
      repeat (3) @(negedge clk);
    end
  endtask

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : test
    foreach (line_lock[p])
      line_lock[p] = new(1);
    for (int s = 0; s < 16; s++) begin
      start_taken_cycle[s] = -1;
      take_asked_cycle[s] = -1;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(ag_idle == 16'hffff, "not idle after reset");
    check(ag_addr_ok == 32'd0 && stop_close == 16'd0, "flags set after reset");
    check(ag_req_ready == 4'hf, $sformatf("lanes %b ready after reset", ag_req_ready));

    // Stride 0x1E00 from 0x1_0000_0F00: line 1 at 0x1_0000_2D00, not
    // 0x1_0000_1D00. The take is asked in the cycle after the start.
    configure(0, 32'h1e00, 64'h0000_0008_0000_0000, 4'd4);
    enable(0, 1'b1);
    post(0, 64'h0000_0001_0000_0f00, 32'h1e00 * 8);
    frame_start(0, 16'd7);
    repeat (2) @(negedge clk);
    check(take_asked_cycle[0] - start_taken_cycle[0] == 1,
          $sformatf("take of stream 0 asked %0d cycles after its start was taken, expected 1",
                    take_asked_cycle[0] - start_taken_cycle[0]));
    line(0, 7680, 8'd0);
    line(0, 7680, CRC);
    line(0, 7680, 8'd0);
    frame_close(0, 8'd0, 1'b1);

    // Stride 0x1000 with a base offset above 4 KB
    configure(5, 32'h1000, 64'h0000_0003_0000_0fe0, 4'd3);
    enable(5, 1'b1);
    post(5, 64'h0000_0002_0000_3000, 32'h10000);
    frame_start(5, 16'h1234);
    for (int n = 0; n < 4; n++)
      line(5, 4096, 8'd0);
    frame_close(5, ECC, 1'b1);

    // Overrun: the third line no longer fits, a short one fits exactly
    configure(9, 32'h1e00, 64'h0000_0004_0000_0000, 4'd0);
    enable(9, 1'b1);
    post(9, 64'h0000_0007_ffff_f000, 32'h1e00 * 2 + 32'h100);
    frame_start(9, 16'd1);
    line(9, 7680, OVERFLOW);
    line(9, 7680, 8'd0);
    line(9, 7680, 8'd0);
    frame_close(9, NO_END, 1'b1);
    post(9, 64'h0000_0007_ffff_f000, 32'h1e00 * 2 + 32'h100);
    frame_start(9, 16'd2);
    line(9, 7680, 8'd0);
    line(9, 7680, 8'd0);
    line(9, 256, 8'd0);
    line(9, 32, 8'd0);
    dropped_line(9);
    frame_close(9, 8'd0, 1'b1);

    // Status index wraps at the ring size, here two entries
    for (int f = 0; f < 3; f++) begin
      post(9, 64'h0000_0000_0010_0000, 32'h2000);
      frame_start(9, 16'(10 + f));
      line(9, 100, 8'd0);
      frame_close(9, 8'd0, 1'b1);
    end

    // One-beat lines: the room check takes the line's length and the record
    // the bytes of its beat. The fourth and fifth lines no longer fit, and
    // one after the close finds no frame.
    configure(7, 32'h40, 64'h0000_0000_0077_0000, 4'd3);
    enable(7, 1'b1);
    post(7, 64'h0000_0000_0700_0fc0, 32'h40 * 3 + 32'h20);
    frame_start(7, 16'd70);
    single_line(7, 64, 20, 8'd0);
    single_line(7, 64, 32, CRC);
    line(7, 64, 8'd0);
    single_line(7, 64, 12, LENGTH);
    single_line(7, 32, 32, 8'd0);
    frame_close(7, 8'd0, 1'b1);
    single_line(7, 40, 8, 8'd0);

    // One-beat lines queued in pairs, the first pair with its frame start.
    // Each second line is taken in the cycle after the first line's
    // placement write, and the sixth line fits exactly. The last pair no
    // longer fits, and its lines still advance the placement.
    configure(14, 32'h100, 64'h0000_0000_00e0_0000, 4'd2);
    enable(14, 1'b1);
    post(14, 64'h0000_0000_0e00_0fc0, 32'h100 * 5 + 32'h40);
    single_pair(14, 1'b1, 16'd140, 64);
    single_pair(14, 1'b0, 16'd0, 64);
    single_pair(14, 1'b0, 16'd0, 64);
    single_pair(14, 1'b0, 16'd0, 64);
    frame_close(14, 8'd0, 1'b1);

    // A record held back for its bank holds its lane's next line check.
    // Ports 2 and 3 each release a close to bank 1 with a one-beat line of
    // another stream behind it. The second close's answer waits for the
    // first record's spacing, and its port's line, read meanwhile, is
    // checked from its copy once that answer is granted.
    configure(8, 32'h100, 64'h0000_0000_0088_0000, 4'd2);
    configure(11, 32'h100, 64'h0000_0000_00bb_0000, 4'd2);
    configure(15, 32'h100, 64'h0000_0000_00ff_0000, 4'd2);
    enable(8, 1'b1);
    enable(11, 1'b1);
    enable(15, 1'b1);
    post(8, 64'h0000_0000_0800_0000, 32'h1000);
    post(11, 64'h0000_0000_0b00_0000, 32'h1000);
    post(14, 64'h0000_0000_0e10_0000, 32'h1000);
    post(15, 64'h0000_0000_0f00_0000, 32'h1000);
    frame_start(8, 16'd80);
    frame_start(11, 16'd110);
    frame_start(14, 16'd141);
    frame_start(15, 16'd150);
    single_line(8, 64, 20, 8'd0);
    single_line(15, 64, 24, 8'd0);
    check(model_slot[8] && model_slot[15], "the closes of streams 8 and 15 do not both name bank 1");
    begin
      automatic int late_before = late_checks;
      port_held[2] = 1'b1;
      port_held[3] = 1'b1;
      fork
        frame_close(8, 8'd0, 1'b1);
        frame_close(15, 8'd0, 1'b1);
        begin
          wait (port_queue[2].size() != 0);
          single_line(11, 64, 28, 8'd0);
        end
        begin
          wait (port_queue[3].size() != 0);
          single_line(14, 64, 32, 8'd0);
        end
        begin
          wait (port_queue[2].size() == 2 && port_queue[3].size() == 2);
          @(negedge clk);
          port_held[2] = 1'b0;
          port_held[3] = 1'b0;
        end
      join
      check(late_checks > late_before, "no line check waited for a record held back for its bank");
    end
    frame_close(11, 8'd0, 1'b1);
    frame_close(14, 8'd0, 1'b1);

    // No descriptor: the frame is dropped and its lines refused
    configure(2, 32'h800, 64'h0000_0000_0002_0000, 4'd2);
    enable(2, 1'b1);
    frame_start(2, 16'd3);
    line(2, 512, 8'd0);
    single_line(2, 20, 20, 8'd0);
    dropped_line(2);
    frame_close(2, 8'd0, 1'b1);

    // Stream disabled mid-frame: stop request, close with STOPPED
    post(2, 64'h0000_0000_0030_0000, 32'h4000);
    frame_start(2, 16'd4);
    line(2, 600, 8'd0);
    enable(2, 1'b0);
    repeat (3) @(negedge clk);
    check(stop_close[2], "no stop request after disable");
    check(!ag_idle[2], "idle with a frame open");
    line(2, 600, 8'd0);
    dropped_line(2);
    frame_close(2, STOPPED, 1'b0);
    check(!stop_close[2], "stop request held after close");
    repeat (2) @(negedge clk);
    check(!stop_close[2], "stop request back after close");
    check(ag_idle[2], "not idle after stop");
    status_chunk(2);

    // Disabled while its descriptor is awaited: the frame is given up, and
    // the descriptor that comes late binds nothing
    desc_hold[2] = 1'b1;
    post(2, 64'h0000_0000_0040_0000, 32'h4000);
    enable(2, 1'b1);
    frame_start(2, 16'd6);
    repeat (12) @(negedge clk);
    check(!ag_req_ready[0], "not waiting for the held descriptor");
    enable(2, 1'b0);
    repeat (3) @(negedge clk);
    check(ag_req_ready[0] && ag_idle[2], "still waiting after disable");
    desc_hold[2] = 1'b0;
    repeat (6) @(negedge clk);
    check(!st_frame_open[2] && !stop_close[2], "late descriptor bound a frame");
    model_open[2] = 1'b0;

    // A disabled stream drops frames without counting them
    frame_start(2, 16'd5);
    line(2, 64, 8'd0);
    frame_close(2, 8'd0, 1'b0);

    // Two streams of one port interleaved. The next frame binds while the
    // previous frame's status chunk still waits in its slot, and that chunk
    // keeps its address.
    configure(12, 32'h2000, 64'h0000_0000_0040_0000, 4'd5);
    configure(13, 32'h0, 64'h0000_0000_0050_0000, 4'd5);
    enable(12, 1'b1);
    enable(13, 1'b1);
    post(12, 64'h0000_0000_0100_0000, 32'h10000);
    post(12, 64'h0000_0000_0200_0000, 32'h10000);
    post(13, 64'h0000_0000_0300_0020, 32'h1000);
    frame_start(12, 16'd100);
    frame_start(13, 16'd200);
    line(12, 1000, 8'd0);
    line(13, 300, 8'd0);
    line(12, 1000, CRC);
    line(13, 300, 8'd0);
    frame_close(12, 8'd0, 1'b0);
    frame_start(12, 16'd101);
    line(13, 300, 8'd0);
    line(12, 200, 8'd0);
    status_chunk(12);
    line(12, 2000, 8'd0);
    frame_close(13, 8'd0, 1'b1);
    frame_close(12, 8'd0, 1'b1);

    // A busy lane holds no other port's requests: port 1's lane waits for
    // stream 6's descriptor while ports 0 and 2 each serve a frame
    configure(3, 32'h400, 64'h0000_0000_0060_0000, 4'd2);
    configure(6, 32'h400, 64'h0000_0000_0070_0000, 4'd2);
    configure(10, 32'h400, 64'h0000_0000_0080_0000, 4'd2);
    enable(3, 1'b1);
    enable(6, 1'b1);
    enable(10, 1'b1);
    post(3, 64'h0000_0000_0500_0000, 32'h4000);
    post(6, 64'h0000_0000_0600_0000, 32'h4000);
    post(10, 64'h0000_0000_0700_0000, 32'h4000);
    desc_hold[6] = 1'b1;
    frame_start(6, 16'd60);
    frame_start(3, 16'd30);
    line(3, 500, 8'd0);
    single_line(3, 30, 30, 8'd0);
    frame_close(3, 8'd0, 1'b1);
    frame_start(10, 16'd100);
    line(10, 300, 8'd0);
    frame_close(10, 8'd0, 1'b1);
    check(!ag_req_ready[1] && !st_frame_open[6], "port 1's lane left its binding before ports 0 and 2 were served");
    desc_hold[6] = 1'b0;
    line(6, 300, 8'd0);
    frame_close(6, 8'd0, 1'b1);

    // A frame's close, the next frame's start and its first line wait
    // together behind a busy lane and are served in queue order. The start
    // binds while the line is the queue's head.
    configure(1, 32'h400, 64'h0000_0000_0068_0000, 4'd2);
    enable(1, 1'b1);
    post(1, 64'h0000_0000_0510_0000, 32'h4000);
    post(3, 64'h0000_0000_0520_0000, 32'h4000);
    post(3, 64'h0000_0000_0530_0000, 32'h4000);
    frame_start(3, 16'd31);
    line(3, 200, 8'd0);
    desc_hold[1] = 1'b1;
    frame_start(1, 16'd10);
    order.delete();
    fork
      frame_close(3, 8'd0, 1'b1);
      begin
        repeat (3) @(negedge clk);
        frame_start(3, 16'd32);
      end
      begin
        repeat (6) @(negedge clk);
        line(3, 200, 8'd0);
      end
      begin
        repeat (12) @(negedge clk);
        check(port_queue[0].size() == 3, $sformatf("%0d requests queued on port 0 behind its busy lane, expected 3",
                                                   port_queue[0].size()));
        desc_hold[1] = 1'b0;
      end
    join
    check_order("of a close, the next start and its line", "request 4 3, request 0 3, request 1 3");
    frame_close(3, 8'd0, 1'b1);
    line(1, 64, 8'd0);
    frame_close(1, 8'd0, 1'b1);

    // A stream with a request queued is not idle. Port 1's lane waits for
    // stream 6's descriptor while stream 4's frame start waits in the queue.
    configure(4, 32'h400, 64'h0000_0000_0090_0000, 4'd2);
    enable(4, 1'b1);
    post(4, 64'h0000_0000_0800_0000, 32'h4000);
    post(6, 64'h0000_0000_0610_0000, 32'h4000);
    desc_hold[6] = 1'b1;
    frame_start(6, 16'd61);
    fork
      frame_start(4, 16'd40);
      begin
        repeat (6) @(negedge clk);
        check(ag_req_queued[4] && !ag_req_ready[1], "stream 4's frame start not queued behind the busy lane");
        check(!ag_idle[4], $sformatf("idle %h with a request of stream 4 queued", ag_idle));
        desc_hold[6] = 1'b0;
      end
    join
    line(4, 64, 8'd0);
    line(6, 64, 8'd0);
    frame_close(4, 8'd0, 1'b1);
    frame_close(6, 8'd0, 1'b1);

    // Random frames over all streams, one at a time
    for (int f = 0; f < 150; f++)
      random_frame($urandom_range(0, 15), 6, 1'b1);

    // Four ports side by side. Two channels of every port run a frame each
    // at once, so starts, line checks and closes of the four lanes meet at
    // the take, the context RAM and the answer bus, and a close of one
    // channel is often followed at once by a request of the other. Every
    // third round has empty frames, whose closes come together.
    for (int round = 0; round < 60; round++) begin
      for (int p = 0; p < 4; p++) begin
        automatic int first = 4 * p + $urandom_range(0, 3);
        automatic int second = 4 * p + (first + $urandom_range(1, 3)) % 4;
        automatic int most = (round % 3 == 2) ? 0 : 4;
        fork
          random_frame(first, most, 1'b0);
          random_frame(second, most, 1'b0);
        join_none
      end
      wait fork;
    end

    // Lanes compete for the write port. Every port queues a frame start with
    // two one-beat lines, then two more lines and the close, so that the
    // four lanes' bindings and line advances meet there and beside the
    // other lanes' reads. A binding goes first, and line advances take
    // turns.
    for (int s = 0; s < 16; s++) begin
      configure(s, 32'h40 * (s + 1), {$urandom, $urandom} & ~64'h1f, cfg_ring_size[s*4 +: 4]);
      if (!cfg_enable[s])
        enable(s, 1'b1);
    end
    for (int round = 0; round < 40; round++) begin
      for (int p = 0; p < 4; p++) begin
        automatic int s = 4 * p + $urandom_range(0, 3);
        fork
          begin
            post(s, {$urandom, $urandom} & ~64'h1f, 32'h10000);
            single_pair(s, 1'b1, 16'($urandom), $urandom_range(1, 64));
            single_pair(s, 1'b0, 16'd0, $urandom_range(1, 64));
            frame_close(s, 8'($urandom) & (ECC | NO_END), 1'b1);
          end
        join_none
      end
      wait fork;
    end

    $display("lanes met %0d times at the take, %0d at the RAM read, %0d at the RAM write and %0d at the answer",
             take_meets, read_meets, write_meets, answer_meets);
    $display("%0d cycles with a record held back for its bank, %0d answers after a later request's", answers_held,
             answers_reordered);
    $display("%0d bindings and %0d line advances met other lanes' writes, %0d and %0d met their reads",
             bind_meets, advance_meets, bind_read_meets, advance_read_meets);
    $display("%0d line reads deferred after the lane's own write, %0d lines checked from the copy", reads_deferred,
             late_checks);
    $display("%0d status addresses written behind the next request, %0d closes taken before theirs",
             status_behind, closes_waited);
    check(take_meets > 0 && read_meets > 0 && answer_meets > 0 && answers_held > 0 && answers_reordered > 0,
          "the lanes did not meet at every shared port");
    check(write_meets > 0 && bind_meets > 0 && advance_meets > 0 && bind_read_meets > 0 && advance_read_meets > 0
          && reads_deferred > 0 && late_checks > 0,
          "the lanes' placement reads and writes did not meet in every way");
    check(status_behind > 0 && closes_waited > 0,
          "no status address was written behind a later request, or no close waited for one");

    // Events and idle at the end
    repeat (4) @(negedge clk);
    for (int s = 0; s < 16; s++) begin
      check(frame_done_seen[s] == frames_done_expected[s],
            $sformatf("stream %0d frames done %0d, expected %0d", s, frame_done_seen[s], frames_done_expected[s]));
      check(frame_dropped_seen[s] == frames_dropped_expected[s],
            $sformatf("stream %0d frames dropped %0d, expected %0d", s, frame_dropped_seen[s], frames_dropped_expected[s]));
      check(line_dropped_seen[s] == lines_dropped_expected[s],
            $sformatf("stream %0d lines dropped %0d, expected %0d", s, line_dropped_seen[s], lines_dropped_expected[s]));
      check(answers[s].size() == 0, $sformatf("stream %0d has %0d answers left over", s, answers[s].size()));
    end
    for (int p = 0; p < 4; p++)
      check(awaited[p].size() == 0, $sformatf("port %0d has %0d requests left unanswered", p, awaited[p].size()));
    check(ag_idle == 16'hffff, $sformatf("idle %h at the end", ag_idle));
    check(st_frame_open == 16'd0, "frame open at the end");

    $display("%0d checks, %0d chunk addresses, %0d records", checks, chunks_checked, records_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
