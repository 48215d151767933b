// Unit testbench of the address generator: line and chunk addresses, overrun,
// status address and record, frame starts and drops, stops and events.
`timescale 1ns/1ps

module addr_gen_tb;

  localparam [2:0] LINE_OPEN = 3'd1;
  localparam [2:0] CHUNK_OPEN = 3'd2;
  localparam [2:0] LINE_END = 3'd3;
  localparam [2:0] FRAME_CLOSE = 3'd4;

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

  // Configuration
  logic [15:0]       cfg_enable = '0;
  logic [16*4-1:0]   cfg_ring_size = '0;
  logic [16*27-1:0]  cfg_stride = '0;
  logic [16*59-1:0]  cfg_status_base = '0;

  // Ring order as the descriptor engine samples it when the stream starts
  logic [16*4-1:0]   de_ring_order = {16{4'd1}};

  // Buffer side
  logic         ag_req_valid = 1'b0;
  logic         ag_req_ready;
  logic [2:0]   ag_req_kind = '0;
  logic [3:0]   ag_req_stream = '0;
  logic         ag_req_slot = 1'b0;
  logic [16:0]  ag_req_bytes = '0;
  logic [7:0]   ag_req_flags = '0;
  logic         ag_req_parity = 1'b0;
  logic         ag_rsp_valid;
  logic         ag_rsp_accept;
  logic [143:0] ag_rsp_record;
  logic [31:0]  ag_addr_ok;
  logic [15:0]  stop_close;

  // Frame starts and the packers' frame number registers
  logic [15:0]      start_set = '0;
  logic [16*16-1:0] start_frame = '0;
  logic [15:0]      start_clear;

  // Egress side
  logic [4:0]   ck_addr_sel = '0;
  logic [63:5]  ck_addr;
  logic         ck_free_valid = 1'b0;
  logic [4:0]   ck_free_entry = '0;
  logic         ck_free_status = 1'b0;

  // Descriptor engine side
  logic [15:0]  de_avail;
  logic         take_valid;
  logic         take_ready = 1'b0;
  logic [3:0]   take_stream;
  logic         de_desc_valid = 1'b0;
  logic [3:0]   de_desc_stream = '0;
  logic [63:5]  de_desc_buffer = '0;
  logic [31:5]  de_desc_length = '0;
  logic [15:0]  de_desc_index = '0;

  logic [15:0]  ev_frame_done;
  logic [15:0]  ev_frame_dropped;
  logic [15:0]  ev_line_dropped;
  logic [15:0]  st_frame_open;
  logic [15:0]  ag_idle;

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
    .ag_req_stream    (ag_req_stream),
    .ag_req_slot      (ag_req_slot),
    .ag_req_bytes     (ag_req_bytes),
    .ag_req_flags     (ag_req_flags),
    .ag_req_parity    (ag_req_parity),
    .ag_rsp_valid     (ag_rsp_valid),
    .ag_rsp_accept    (ag_rsp_accept),
    .ag_rsp_record    (ag_rsp_record),
    .ag_addr_ok       (ag_addr_ok),
    .stop_close       (stop_close),
    .start_set        (start_set),
    .start_frame      (start_frame),
    .start_clear      (start_clear),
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
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Descriptor engine model: a queue of descriptors per stream, handed out
  // by the take port after a random delay, with the consumed count as index.
  logic [63:0] desc_buffer [16][$];
  logic [31:0] desc_length [16][$];
  int unsigned consumed [16];
  bit          desc_hold = 1'b0;

  always_comb begin
    for (int s = 0; s < 16; s++)
      de_avail[s] = (desc_buffer[s].size() != 0);
  end

  initial begin : descriptor_engine
    int s;
    logic [63:0] buffer;
    logic [31:0] length;
    forever begin
      @(negedge clk);
      take_ready = ($urandom_range(0, 3) != 0);
      #0.1;
      if (take_valid && take_ready) begin
        s = take_stream;
        buffer = desc_buffer[s].pop_front();
        length = desc_length[s].pop_front();
        @(negedge clk);
        take_ready = 1'b0;
        repeat ($urandom_range(0, 3)) @(negedge clk);
        while (desc_hold)
          @(negedge clk);
        de_desc_valid = 1'b1;
        de_desc_stream = s[3:0];
        de_desc_buffer = buffer[63:5];
        de_desc_length = length[31:5];
        de_desc_index = consumed[s][15:0];
        consumed[s]++;
        @(negedge clk);
        de_desc_valid = 1'b0;
      end
    end
  end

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
      check(!$isunknown({ag_req_ready, ag_rsp_valid, ag_addr_ok, stop_close, take_valid, start_clear}),
            $sformatf("unknown handshake or flag: ready %b response %b address %b stop %b take %b clear %b",
                      ag_req_ready, ag_rsp_valid, ag_addr_ok, stop_close, take_valid, start_clear));
      check(!$isunknown({ev_frame_done, ev_frame_dropped, ev_line_dropped, st_frame_open, ag_idle}),
            $sformatf("unknown event or state: done %b dropped %b lines %b open %b idle %b", ev_frame_done,
                      ev_frame_dropped, ev_line_dropped, st_frame_open, ag_idle));
      check(!(ag_rsp_valid && $isunknown(ag_rsp_accept)), "response with an unknown accept");
      check(!(take_valid && $isunknown(take_stream)), $sformatf("take of stream %b", take_stream));
    end
  end

  // Packer side of frame starts. The front end flips a stream's parity at
  // each start and sends it with every later request. The lane holds the
  // channel's frame number until the address generator clears it, and then
  // overwrites it with the next start's, here with a random number one cycle
  // after the clear, so a late read gives a wrong record.
  bit          parity [16];
  bit          number_held [16];
  logic [15:0] clear_seen = '0;
  int          cycle = 0;
  int          flag_cycle [16];
  int          clear_cycle [16];
  string       order [$];

  always @(negedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (clear_seen[s]) begin
        start_frame[s*16 +: 16] = 16'($urandom);
        number_held[s] = 1'b0;
      end
    end
    clear_seen = '0;
    #0.2;
    cycle++;
    if (!reset) begin
      check($onehot0(start_clear), $sformatf("start clear %h names more than one stream", start_clear));
      for (int s = 0; s < 16; s++) begin
        if (start_clear[s]) begin
          check(number_held[s], $sformatf("start clear of stream %0d with no start waiting", s));
          clear_seen[s] = 1'b1;
          clear_cycle[s] = cycle;
          order.push_back($sformatf("start %0d", s));
        end
      end
      if (ag_req_valid && ag_req_ready)
        order.push_back($sformatf("request %0d %0d", ag_req_kind, ag_req_stream));
    end
  end

  // The first COUNT entries of the order of starts read and requests taken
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

  // Reference model of each stream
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
  int          frames_dropped_expected [16];
  int          lines_dropped_expected [16];
  int          frames_done_expected [16];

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

  task automatic request(input logic [2:0] kind, input int s, input bit slot, input logic [16:0] bytes,
                         input logic [7:0] flags);
    repeat ($urandom_range(0, 2)) @(negedge clk);
    @(negedge clk);
    ag_req_valid = 1'b1;
    ag_req_kind = kind;
    ag_req_stream = s[3:0];
    ag_req_slot = slot;
    ag_req_parity = parity[s];
    ag_req_bytes = bytes;
    ag_req_flags = flags;
    while (!ag_req_ready)
      @(negedge clk);
    @(negedge clk);
    ag_req_valid = 1'b0;
    ag_req_kind = $urandom_range(0, 7);
    ag_req_stream = $urandom_range(0, 15);
    ag_req_parity = $urandom_range(0, 1);
  endtask

  task automatic response(output bit accept, output logic [143:0] record);
    int waited = 0;
    while (!ag_rsp_valid && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    check(ag_rsp_valid, "no response");
    accept = ag_rsp_accept;
    record = ag_rsp_record;
    @(negedge clk);
    check(!ag_rsp_valid, "response longer than one cycle");
  endtask

  // Opens one chunk, checks its address through the egress port and frees it
  task automatic chunk(input int s, input logic [63:0] expected, input bit status);
    request(CHUNK_OPEN, s, model_slot[s], 17'd0, 8'd0);
    check(!ag_addr_ok[{s[3:0], model_slot[s]}], "address flag not cleared at open");
    opened_chunk(s, expected, status);
  endtask

  // Checks the address of a chunk that was opened and frees it
  task automatic opened_chunk(input int s, input logic [63:0] expected, input bit status);
    logic [4:0] entry;
    int waited = 0;
    entry = {s[3:0], model_slot[s]};
    while (!ag_addr_ok[entry] && waited < 8) begin
      @(negedge clk);
      waited++;
    end
    check(waited <= 4, $sformatf("address of entry %0d late, %0d cycles", entry, waited));
    ck_addr_sel = entry;
    #0.1;
    chunks_checked++;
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
    model_slot[s] = ~model_slot[s];
  endtask

  task automatic frame_start(input int s, input logic [15:0] frame);
    bit bound;
    bound = cfg_enable[s] && (desc_buffer[s].size() != 0);
    if (bound) begin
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
    end else if (cfg_enable[s]) begin
      frames_dropped_expected[s]++;
    end
    start_flag(s, frame);
  endtask

  // A start flag, raised once the lane is free to take the start
  task automatic start_flag(input int s, input logic [15:0] frame);
    int waited = 0;
    while (number_held[s] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(!number_held[s], $sformatf("stream %0d frame number never read", s));
    repeat ($urandom_range(0, 2)) @(negedge clk);
    @(negedge clk);
    start_frame[s*16 +: 16] = frame;
    start_set[s] = 1'b1;
    parity[s] = ~parity[s];
    number_held[s] = 1'b1;
    flag_cycle[s] = cycle;
    @(negedge clk);
    start_set[s] = 1'b0;
  endtask

  // Waits for the frame number of stream S to be read
  task automatic start_read(input int s);
    int waited = 0;
    while (number_held[s] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(!number_held[s], $sformatf("stream %0d frame number never read", s));
  endtask

  // One line: open with its first chunk, the later chunks, end
  task automatic line(input int s, input int bytes, input logic [7:0] flags);
    bit accept;
    bit fits;
    logic [143:0] record;
    logic [63:0] offset;
    logic [63:0] base;
    offset = 64'(model_line[s]) * 64'(model_stride[s]);
    fits = (offset + 64'(bytes) <= 64'(model_length[s]));
    base = model_buffer[s] + offset;
    request(LINE_OPEN, s, model_slot[s], bytes[16:0], 8'd0);
    response(accept, record);
    check(accept == (model_open[s] && cfg_enable[s] && fits),
          $sformatf("stream %0d line %0d accept %0d", s, model_line[s], accept));
    if (!accept) begin
      repeat (3) @(negedge clk);
      check(!ag_addr_ok[{s[3:0], model_slot[s]}], $sformatf("stream %0d refused line has a chunk address", s));
      lines_dropped_expected[s]++;
      if (model_open[s] && cfg_enable[s]) begin
        model_dropped[s]++;
        model_flags[s] |= OVERRUN;
      end
    end
    if (model_open[s])
      model_line[s]++;
    if (accept) begin
      opened_chunk(s, base, 1'b0);
      for (int k = 1; k * 256 < bytes; k++)
        chunk(s, base + 64'(256 * k), 1'b0);
      request(LINE_END, s, 1'b0, bytes[16:0], flags);
      model_written[s]++;
      model_bytes[s] += bytes;
      model_flags[s] |= flags & (CRC | OVERFLOW | LENGTH);
    end
  endtask

  // A long packet that the packer dropped, with no line open
  task automatic dropped_line(input int s);
    request(LINE_END, s, 1'b0, 17'd0, LENGTH);
    lines_dropped_expected[s]++;
    if (model_open[s] && cfg_enable[s]) begin
      model_dropped[s]++;
      model_flags[s] |= LENGTH;
    end
  endtask

  // Close and record. An accepted close opens the status chunk in the slot
  // that it names, which the bench frees at once or holds while the stream
  // goes on in its other slot.
  task automatic frame_close(input int s, input logic [7:0] flags, input bit status_now);
    bit accept;
    logic [143:0] record;
    logic [143:0] expected;
    logic [4:0] entry;
    entry = {s[3:0], model_slot[s]};
    request(FRAME_CLOSE, s, model_slot[s], 17'd0, flags);
    check(!ag_addr_ok[entry], "address flag not cleared at close");
    response(accept, record);
    check(accept == model_open[s], $sformatf("stream %0d close accept %0d", s, accept));
    if (model_open[s]) begin
      expected = {model_index[s], model_bytes[s], model_dropped[s], model_written[s],
                  model_flags[s] | flags, 4'd0, 4'(s), model_frame[s]};
      records_checked++;
      check(record == expected, $sformatf("stream %0d record\n  got      %h\n  expected %h", s, record, expected));
      model_open[s] = 1'b0;
      if (status_now) begin
        opened_chunk(s, model_status[s], 1'b1);
        frames_done_expected[s]++;
      end else begin
        model_held_slot[s] = model_slot[s];
        model_held_status[s] = model_status[s];
        model_slot[s] = ~model_slot[s];
      end
    end else begin
      repeat (3) @(negedge clk);
      check(!ag_addr_ok[entry], $sformatf("stream %0d refused close has a chunk address", s));
    end
  endtask

  // The held status chunk, checked and freed
  task automatic status_chunk(input int s);
    logic [4:0] entry;
    entry = {s[3:0], model_held_slot[s]};
    check(ag_addr_ok[entry], $sformatf("stream %0d held status chunk lost its address flag", s));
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
    frames_done_expected[s]++;
  endtask

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : test
    bit accept;
    logic [255:0] record;

    repeat (5) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check(ag_idle == 16'hffff, "not idle after reset");
    check(ag_addr_ok == 32'd0 && stop_close == 16'd0, "flags set after reset");

    // Stride 0x1E00 from 0x1_0000_0F00: line 1 at 0x1_0000_2D00, not 0x1_0000_1D00
    configure(0, 32'h1e00, 64'h0000_0008_0000_0000, 4'd4);
    enable(0, 1'b1);
    post(0, 64'h0000_0001_0000_0f00, 32'h1e00 * 8);
    frame_start(0, 16'd7);
    start_read(0);
    check(clear_cycle[0] - flag_cycle[0] - 1 == 2,
          $sformatf("start of stream 0 read %0d cycles after its flag, expected 2", clear_cycle[0] - flag_cycle[0] - 1));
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

    // No descriptor: the frame is dropped and its lines refused
    configure(2, 32'h800, 64'h0000_0000_0002_0000, 4'd2);
    enable(2, 1'b1);
    frame_start(2, 16'd3);
    line(2, 512, 8'd0);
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
    desc_hold = 1'b1;
    post(2, 64'h0000_0000_0040_0000, 32'h4000);
    enable(2, 1'b1);
    frame_start(2, 16'd6);
    repeat (12) @(negedge clk);
    check(!ag_req_ready, "not waiting for the held descriptor");
    enable(2, 1'b0);
    repeat (3) @(negedge clk);
    check(ag_req_ready && ag_idle[2], "still waiting after disable");
    desc_hold = 1'b0;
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

    // Stream 6 holds the generator in its binding while stream 3's start
    // and the line behind it wait. The line carries the new parity, so the
    // start is taken first.
    configure(3, 32'h400, 64'h0000_0000_0060_0000, 4'd2);
    configure(6, 32'h400, 64'h0000_0000_0070_0000, 4'd2);
    enable(3, 1'b1);
    enable(6, 1'b1);
    post(3, 64'h0000_0000_0500_0000, 32'h4000);
    post(6, 64'h0000_0000_0600_0000, 32'h4000);
    post(6, 64'h0000_0000_0610_0000, 32'h4000);
    post(6, 64'h0000_0000_0620_0000, 32'h4000);
    desc_hold = 1'b1;
    frame_start(6, 16'd60);
    start_read(6);
    frame_start(3, 16'd30);
    order.delete();
    fork
      line(3, 500, 8'd0);
      begin
        repeat (8) @(negedge clk);
        desc_hold = 1'b0;
      end
    join
    check_order("of a start and its frame's line", "start 3, request 1 3");
    frame_close(6, 8'd0, 1'b1);

    // A request of another stream goes ahead of a waiting start
    configure(10, 32'h400, 64'h0000_0000_0080_0000, 4'd2);
    enable(10, 1'b1);
    post(10, 64'h0000_0000_0700_0000, 32'h4000);
    desc_hold = 1'b1;
    frame_start(6, 16'd61);
    start_read(6);
    order.delete();
    fork
      frame_close(3, 8'd0, 1'b1);
      begin
        frame_start(10, 16'd100);
        repeat (8) @(negedge clk);
        desc_hold = 1'b0;
      end
    join
    start_read(10);
    check_order("of a queued close and another stream's start", "request 4 3, start 10");
    line(10, 300, 8'd0);
    frame_close(10, 8'd0, 1'b1);
    frame_close(6, 8'd0, 1'b1);

    // With the queue empty, waiting starts are taken lowest stream first, and
    // their streams are not idle meanwhile
    for (int s = 4; s < 16; s += 7) begin
      configure(s, 32'h400, 64'h0000_0000_0090_0000 + 64'(s * 32'h1000), 4'd2);
      enable(s, 1'b1);
      post(s, 64'h0000_0000_0800_0000 + 64'(s * 32'h10000), 32'h4000);
    end
    desc_hold = 1'b1;
    frame_start(6, 16'd62);
    start_read(6);
    order.delete();
    frame_start(11, 16'd110);
    frame_start(4, 16'd40);
    repeat (2) @(negedge clk);
    check(!ag_idle[4] && !ag_idle[11], $sformatf("idle %h with the starts of streams 4 and 11 waiting", ag_idle));
    desc_hold = 1'b0;
    start_read(4);
    start_read(11);
    check_order("of waiting starts", "start 4, start 11");
    line(11, 64, 8'd0);
    line(4, 64, 8'd0);
    frame_close(4, 8'd0, 1'b1);
    frame_close(11, 8'd0, 1'b1);
    frame_close(6, 8'd0, 1'b1);

    // Random frames over all streams
    for (int f = 0; f < 150; f++) begin
      int s;
      int lines;
      logic [63:0] buffer;
      logic [31:0] length;
      s = $urandom_range(0, 15);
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
      lines = $urandom_range(0, 6);
      for (int n = 0; n < lines; n++) begin
        if ($urandom_range(0, 9) == 0)
          dropped_line(s);
        line(s, $urandom_range(0, 3000), 8'($urandom) & (CRC | OVERFLOW | LENGTH));
      end
      frame_close(s, 8'($urandom) & (ECC | NO_END), 1'b1);
      if ($urandom_range(0, 7) == 0) begin
        enable(s, 1'b0);
        repeat (3) @(negedge clk);
      end
    end

    // Events and idle at the end
    repeat (4) @(negedge clk);
    for (int s = 0; s < 16; s++) begin
      check(frame_done_seen[s] == frames_done_expected[s],
            $sformatf("stream %0d frames done %0d, expected %0d", s, frame_done_seen[s], frames_done_expected[s]));
      check(frame_dropped_seen[s] == frames_dropped_expected[s],
            $sformatf("stream %0d frames dropped %0d, expected %0d", s, frame_dropped_seen[s], frames_dropped_expected[s]));
      check(line_dropped_seen[s] == lines_dropped_expected[s],
            $sformatf("stream %0d lines dropped %0d, expected %0d", s, line_dropped_seen[s], lines_dropped_expected[s]));
    end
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
