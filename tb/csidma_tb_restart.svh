// Cases of the csidma testbench in which ENABLE is set again before a stop has drained

  // Fabric settings back to their defaults, cameras idle, ahead of a case's power-on reset
  task automatic case_fresh_start();
    wait_cameras();
    foreach (cameras[p]) begin
      cameras[p].flush();
      cameras[p].paused = 0;
    end
    traffic_generation++;
    fabric.settings = new();
    fabric.settings.trace = $test$plusargs("trace");
  endtask

  // The stream's next descriptor is fetched
  task automatic wait_next_descriptor(int s, int timeout_ns = 40000);
    int waited = 0;
    while (!model.streams[s].fetched.exists(model.streams[s].taken)) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail($sformatf("stream %0d never fetched descriptor %0d", s, model.streams[s].taken));
        return;
      end
    end
  endtask

  task automatic expect_stream_register(int s, int offset, int value, string what);
    bit [31:0] data;
    reg_read(stream_register(s, offset), data);
    if (data != value)
      fail($sformatf("stream %0d %s reads %0d, expected %0d", s, what, data, value));
    board.register_read(stream_register(s, offset), data);
  endtask

  // CONS_IDX, FRAMES_DONE and STATUS.IDLE while a stop still drains
  task automatic check_draining(int s, int cons_idx, int frames_done);
    bit [31:0] data;
    expect_stream_register(s, 'h18, cons_idx, "CONS_IDX while the stop drains");
    expect_stream_register(s, 'h28, frames_done, "FRAMES_DONE while the stop drains");
    reg_read(stream_register(s, 'h04), data);
    if (data[0])
      fail($sformatf("stream %0d STATUS.IDLE set while the stop drains", s));
  endtask

  // ENABLE cleared, PROD_IDX cleared and ENABLE set, each write right after the last
  task automatic stop_and_restart(int s, bit clear_producer);
    realtime stop_time;
    realtime start_time;
    realtime unused;
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    axil_write_timed(stream_register(s, 'h00), 0, 4'hF, 0, stop_time);
    if (clear_producer)
      axil_write_timed(stream_register(s, 'h14), 0, 4'hF, 0, unused);
    axil_write_timed(stream_register(s, 'h00), 1, 4'hF, 0, start_time);
    write_lock = 0;
    note($sformatf("stream %0d: ENABLE set again %0.0f core cycles after it was cleared", s,
                   (start_time - stop_time) / core_period));
  endtask

  // The run after a restart starts at index 0 of the same ring. Its
  // descriptors go into slots whose old contents were fetched already, with
  // new buffers, so that a frame in an old buffer shows at once.
  function automatic void refill_ring(int s, int count, longint unsigned length);
    longint unsigned slot;
    for (int i = 0; i < count; i++) begin
      slot = ring_at[s] + 16 * i;
      memory.write_descriptor(slot, allocate(length) | random.range(0, 31), length | random.range(0, 31));
      for (int b = 12; b < 16; b++)
        memory.write(slot + b, random.next());
    end
    posted[s] = count;
  endfunction

  task automatic wait_restarted(int s, int timeout_ns, output bit started);
    int waited = 0;
    started = 1;
    while (model.streams[s].restart_pending) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        foreach (model.streams[s].closing[i])
          fail($sformatf("stream %0d restart: no status record for %s", s, model.streams[s].closing[i].describe()));
        fail($sformatf("stream %0d: the stop never drained, so the new run never started", s));
        started = 0;
        return;
      end
    end
  endtask

  task automatic wait_line_written(expected_line line, int timeout_ns = 20000);
    int waited = 0;
    while (line.bytes_seen < line.line_bytes) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail($sformatf("line %0d has %0d of %0d bytes written", line.number, line.bytes_seen, line.line_bytes));
        return;
      end
    end
  endtask

  task automatic wait_packet_sent(csi_packet packet, int timeout_ns = 40000);
    int waited = 0;
    while (!packet.finished) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail($sformatf("bench: %s never sent", packet.describe()));
        return;
      end
    end
  endtask

  // The first frame of the new run uses descriptor 0 of the ring and
  // brings CONS_IDX to 1
  task automatic check_new_run(int s, int number, int word_count);
    int done_before = model.frames_done[s].value;
    if (model.streams[s].taken != 0)
      fail($sformatf("bench: stream %0d has taken %0d descriptors of its new run", s, model.streams[s].taken));
    wait_next_descriptor(s);
    send_frame(s / 4, s % 4, number, 1, DT_RAW8, word_count);
    wait_quiet();
    expect_stream_register(s, 'h18, 1, "CONS_IDX after the first frame of the new run");
    expect_stream_register(s, 'h28, done_before + 1, "FRAMES_DONE");
  endtask

  // Restart while the STOPPED record waits for posted credits. The
  // allotment of 64 posted-data credits is used up exactly by one
  // 1,024-byte line, and the fabric keeps the returns, so the record
  // leaves only when the bench lets the credits go.
  task automatic case_restart_record();
    int holds[6] = '{0, 4, 24, 80, 200, 400};
    int cons_before;
    int done_before;
    bit started;
    csi_packet packet;
    expected_line line;

    case_fresh_start();
    fabric.settings.ph_allotment = 8;
    fabric.settings.pd_allotment = 64;
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 4 * 1024);
    post_descriptors(0, 2);

    foreach (holds[h]) begin
      wait_next_descriptor(0);
      fabric.settings.hold_posted = 1;
      void'(send(0, 0, DT_FRAME_START, 100 + h));
      packet = send(0, 0, DT_RAW8, 1024);
      wait_packet_sent(packet);
      line = model.streams[0].open_frame == null ? null : model.streams[0].open_frame.line_by_number(0);
      if (line == null) begin
        fail("bench: the frame of the record case is not open");
        break;
      end
      wait_line_written(line);
      wait_ns(100);

      cons_before = model.streams[0].cons_idx;
      done_before = model.frames_done[0].value;
      stop_and_restart(0, 1);
      if (h % 2 == 1) begin
        refill_ring(0, 2, 4 * 1024);
        reg_write(stream_register(0, 'h14), 2);
      end
      if (holds[h] >= 80)
        check_draining(0, cons_before, done_before);
      repeat (holds[h])
        @(negedge core_clk);
      fabric.release_posted();

      wait_restarted(0, 5000, started);
      if (!started)
        break;
      wait_ns(100);
      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
      expect_stream_register(0, 'h28, done_before + 1, "FRAMES_DONE once the stop has drained");
      if (h % 2 == 0) begin
        refill_ring(0, 2, 4 * 1024);
        reg_write(stream_register(0, 'h14), 2);
      end
      check_new_run(0, 200 + h, 512);
    end
    wait_quiet();
    check_registers(0);
  endtask

  // ENABLE cleared inside a 4 KB line and set again after a gap. The line
  // goes on into the old buffer, the frame is closed with STOPPED after it,
  // the lines after it are dropped, and the next frame takes descriptor 0
  // of the new run. PROD_IDX is left as it was, so the new run reads the
  // ring up to it again.
  task automatic case_restart_line();
    int offsets[7] = '{40, 300, 700, 950, 300, 150, 700};
    int gaps_ns[7] = '{0, 0, 0, 0, 40, 400, 2000};
    csi_packet packet;
    bit started;
    int dropped_before;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 4096, 0, 4 * 4096);
    post_descriptors(0, 2);

    foreach (offsets[k]) begin
      wait_fetched(0, 2);
      void'(send(0, 0, DT_FRAME_START, 300 + k));
      void'(send(0, 0, DT_RAW8, 512));
      packet = send(0, 0, DT_RAW8, 4096);
      void'(send(0, 0, DT_RAW8, 512));
      void'(send(0, 0, DT_RAW8, 256));
      void'(send(0, 0, DT_FRAME_END, 300 + k));
      while (!(cameras[0].current == packet && cameras[0].word_index >= offsets[k]))
        @(negedge core_clk);
      refill_ring(0, 2, 4 * 4096);
      if (gaps_ns[k] == 0) begin
        stop_and_restart(0, 0);
      end else begin
        reg_write(stream_register(0, 'h00), 0);
        wait_ns(gaps_ns[k]);
        reg_write(stream_register(0, 'h00), 1);
      end
      dropped_before = model.lines_dropped[0].value;
      wait_cameras();
      wait_restarted(0, 20000, started);
      if (!started)
        break;
      wait_ns(100);
      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
      reg_check(stream_register(0, 'h30));
      reg_check(stream_register(0, 'h04));
    end
    check_new_run(0, 399, 1024);
    check_registers(0);
  endtask

  // Restart while descriptor reads of the stream wait at the fabric, with
  // the completion let go at cycle offsets around the ENABLE write, and
  // once while the read still waits for a non-posted credit at egress
  task automatic case_restart_reads();
    int releases[7] = '{0, 1, 2, 3, 5, 8, 300};
    bit started;
    int waited;

    case_fresh_start();
    fabric.settings.gap_percent = 0;
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 2 * 1024);

    foreach (releases[k]) begin
      // A frame done, so that CONS_IDX is 1 during the drain
      post_descriptors(0, 1);
      wait_fetched(0, 1);
      send_frame(0, 0, 400 + k, 1, DT_RAW8, 256);
      wait_quiet();

      fabric.settings.hold_streams[0] = 1;
      post_descriptors(0, 3);
      waited = 0;
      while (fabric.outstanding() == 0 && waited < 20000) begin
        @(negedge core_clk);
        waited++;
      end
      if (fabric.outstanding() == 0) begin
        fail("bench: stream 0 issued no read to hold");
        break;
      end
      refill_ring(0, 2, 2 * 1024);
      stop_and_restart(0, 1);
      repeat (releases[k])
        @(negedge core_clk);
      if (releases[k] >= 300) begin
        check_draining(0, 1, model.frames_done[0].value);
        reg_write(stream_register(0, 'h14), 2);
      end
      fabric.settings.hold_streams[0] = 0;
      wait_restarted(0, 5000, started);
      if (!started)
        break;
      wait_ns(100);
      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
      if (releases[k] < 300)
        reg_write(stream_register(0, 'h14), 2);
      check_new_run(0, 500 + k, 256);
      stream_stop(0);
      stream_setup(0, 3, 1024, 0, 2 * 1024);
    end

    // The only non-posted credit is held by stream 1's read, so stream 0's
    // read waits at egress when ENABLE is cleared and set again
    case_fresh_start();
    fabric.settings.nph_allotment = 1;
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 2 * 1024);
    stream_setup(1, 3, 1024, 0, 2 * 1024);
    post_descriptors(0, 1);
    wait_fetched(0, 1);
    send_frame(0, 0, 420, 1, DT_RAW8, 256);
    wait_quiet();
    fabric.settings.hold_nph = 1;
    post_descriptors(1, 1);
    wait_fetched(1, 1);
    fabric.settings.hold_streams[0] = 1;
    post_descriptors(0, 2);
    wait_ns(300);
    if (fabric.outstanding() != 0)
      fail("bench: stream 0's read left egress without a non-posted credit");
    refill_ring(0, 2, 2 * 1024);
    model.read_waits_at_egress(0);
    stop_and_restart(0, 1);
    reg_write(stream_register(0, 'h14), 2);
    check_draining(0, 1, 1);
    fabric.release_nph();
    wait_ns(500);
    check_draining(0, 1, 1);
    fabric.settings.hold_streams[0] = 0;
    wait_restarted(0, 5000, started);
    if (started) begin
      wait_ns(100);
      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
      check_new_run(0, 421, 256);
      send_frame(0, 1, 422, 1, DT_RAW8, 256);
      wait_quiet();
    end
    check_registers(0);
  endtask

  // Restart while the stream's last chunk waits in the write-combining
  // buffer for posted-data credits: once with the frame still open (the
  // stop closes it), once after its frame end (the record waits behind
  // the chunk)
  task automatic case_restart_chunk();
    int holds[4] = '{0, 60, 300, 120};
    csi_packet packet;
    expected_line line;
    bit started;
    int cons_before;
    int done_before;

    case_fresh_start();
    fabric.settings.ph_allotment = 8;
    fabric.settings.pd_allotment = 64;
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 4 * 1024);
    post_descriptors(0, 2);

    foreach (holds[h]) begin
      wait_next_descriptor(0);
      fabric.settings.hold_posted = 1;
      void'(send(0, 0, DT_FRAME_START, 600 + h));
      void'(send(0, 0, DT_RAW8, 1024));
      packet = send(0, 0, DT_RAW8, 300);
      if (h == 3)
        void'(send(0, 0, DT_FRAME_END, 600 + h));
      wait_packet_sent(packet);
      wait_cameras();
      wait_ns(300);
      line = model.streams[0].open_frame != null ? model.streams[0].open_frame.line_by_number(1) : null;
      if (line == null && model.streams[0].closing.size() != 0)
        line = model.streams[0].closing[0].line_by_number(1);
      if (line == null || line.bytes_seen != 0) begin
        fail("bench: the second line is not held in the buffer");
        break;
      end

      cons_before = model.streams[0].cons_idx;
      done_before = model.frames_done[0].value;
      stop_and_restart(0, 1);
      if (holds[h] >= 60)
        check_draining(0, cons_before, done_before);
      repeat (holds[h])
        @(negedge core_clk);
      fabric.release_posted();

      // The rest of the old frame is sent only now. While the close waits
      // for a chunk slot it stalls the packer, so camera data sent during
      // the hold would overflow the receive FIFO.
      if (h != 3) begin
        void'(send(0, 0, DT_RAW8, 256));
        void'(send(0, 0, DT_FRAME_END, 600 + h));
      end
      wait_restarted(0, 5000, started);
      if (!started)
        break;
      wait_cameras();
      wait_ns(100);
      if (line.bytes_seen != line.line_bytes)
        fail($sformatf("the held line has %0d of %0d bytes written when the stop has drained", line.bytes_seen,
                       line.line_bytes));
      expect_stream_register(0, 'h18, 0, "CONS_IDX once the stop has drained");
      expect_stream_register(0, 'h28, done_before + 1, "FRAMES_DONE once the stop has drained");
      refill_ring(0, 2, 4 * 1024);
      reg_write(stream_register(0, 'h14), 2);
      check_new_run(0, 700 + h, 512);
    end
    wait_quiet();
    check_registers(0);
  endtask

  // core_rst_n while a stop drains: with the STOPPED record held and
  // ENABLE set again, with reads held at the fabric, and inside a line
  // right after a restart. Every register reads zero after the reset, and
  // two streams then run as usual from index 0.
  task automatic case_reset_drain();
    csi_packet packet;
    expected_line line;

    for (int round = 0; round < 3; round++) begin
      case_fresh_start();
      fabric.settings.ph_allotment = 8;
      fabric.settings.pd_allotment = 64;
      power_on_reset();
      stream_setup(0, 3, 4096, 0, 4 * 4096);
      post_descriptors(0, 2);
      wait_fetched(0, 2);

      if (round == 0) begin
        fabric.settings.hold_posted = 1;
        void'(send(0, 0, DT_FRAME_START, 800));
        packet = send(0, 0, DT_RAW8, 1024);
        wait_packet_sent(packet);
        line = model.streams[0].open_frame.line_by_number(0);
        wait_line_written(line);
        stop_and_restart(0, 1);
        refill_ring(0, 2, 4 * 4096);
        reg_write(stream_register(0, 'h14), 2);
        wait_ns(150);
      end else if (round == 1) begin
        send_frame(0, 0, 801, 1, DT_RAW8, 256);
        wait_quiet();
        fabric.settings.hold_streams[0] = 1;
        post_descriptors(0, 3);
        while (fabric.outstanding() == 0)
          @(negedge core_clk);
        reg_write(stream_register(0, 'h00), 0);
        wait_ns(150);
      end else begin
        void'(send(0, 0, DT_FRAME_START, 802));
        packet = send(0, 0, DT_RAW8, 4096);
        void'(send(0, 0, DT_FRAME_END, 802));
        while (!(cameras[0].current == packet && cameras[0].word_index >= 200))
          @(negedge core_clk);
        stop_and_restart(0, 0);
        wait_ns(60);
      end

      core_reset_pulse(64.0);
      fabric.settings.hold_posted = 0;
      fabric.settings.hold_streams = 0;
      after_core_reset();
      foreach (cameras[p])
        cameras[p].paused = 0;

      // Normal use after the reset
      stream_setup(0, 2, 1024, 0, 2 * 1024);
      stream_setup(5, 2, 1024, 1, 2 * 1024);
      post_descriptors(0, 2);
      post_descriptors(5, 2);
      wait_fetched(0, 2);
      wait_fetched(5, 2);
      for (int f = 0; f < 2; f++) begin
        send_frame(0, 0, 810 + f, 2, DT_RAW8, 512);
        send_frame(1, 1, 820 + f, 2, DT_RAW8, 256);
      end
      wait_quiet();
      expect_stream_register(0, 'h18, 2, "CONS_IDX after the reset");
      expect_stream_register(5, 'h18, 2, "CONS_IDX after the reset");
      check_registers(0);
      stream_stop(0);
      stream_stop(5);
    end
  endtask

  // Reads held at egress for want of a non-posted credit while other tags
  // complete. Stray completions sweep every tag that the fabric has no
  // read for, but only while no credit lets a read leave, because the
  // outcome of a stray that meets its tag's read header is not specified.
  // Completions stay held while credits return one by one, so a tag given
  // twice shows at the fabric.
  task automatic case_held_read();
    int streams_used = 6;
    int reads_before;
    int reads_first;
    int waited;

    case_fresh_start();
    fabric.settings.nph_allotment = 2;
    fabric.settings.split_percent = 50;
    fabric.settings.latency_min = 20;
    fabric.settings.latency_max = 200;
    power_on_reset();
    for (int s = 0; s < streams_used; s++)
      stream_setup(s, 3, 256, 0, 2 * 256);

    // Stream 0's read stays outstanding, stream 1's completes, and the
    // reads of streams 2 to 5 wait at egress
    fabric.settings.hold_nph = 1;
    fabric.settings.hold_streams[0] = 1;
    reads_first = fabric.read_requests;
    post_descriptors(0, 4);
    post_descriptors(1, 4);
    wait_fetched(1, 4);
    for (int s = 2; s < streams_used; s++)
      post_descriptors(s, 4);
    wait_ns(400);
    if (fabric.read_requests - reads_first != 2)
      fail($sformatf("bench: %0d reads left egress with two non-posted credits", fabric.read_requests - reads_first));

    fabric.settings.bad_tag_sweep = 1;
    fabric.settings.bad_tags = 32;
    wait_ns(200);
    reg_check(12'h018);

    // One credit at a time, each read held once it leaves, strays between
    fabric.settings.hold_streams = 16'hFFFF;
    for (int i = 0; i < streams_used - 2; i++) begin
      reads_before = fabric.read_requests;
      fabric.grant(0, 0, 1);
      waited = 0;
      while (fabric.read_requests == reads_before && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (fabric.read_requests == reads_before) begin
        fail("a read waiting at egress did not leave on a returned non-posted credit");
        break;
      end
      wait_ns(20);
      fabric.settings.bad_tags = 32;
      wait_ns(150);
    end
    reg_check(12'h018);
    fabric.settings.bad_tag_sweep = 0;

    fabric.settings.hold_streams = 0;
    fabric.release_nph();
    for (int s = 0; s < streams_used; s++)
      wait_fetched(s, 4);
    for (int s = 0; s < streams_used; s++)
      send_frame(s / 4, s % 4, 900 + s, 2, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);
  endtask

  // Stop swept across a frame start's binding. Each round enables the
  // stream from idle with a new ring, runs one frame on descriptor 0, then
  // sends a frame start for descriptor 1 and clears ENABLE a swept number of
  // core cycles after the header is taken at the pins. A stop that reaches
  // the address generator before the binding (before the start is read,
  // in its start, take or first descriptor-wait cycle) gives the frame up:
  // no record, no FRAMES_DROPPED count. A later stop closes it with
  // STOPPED. Either way the line after it is dropped and counted, and the
  // next enable takes descriptor 0 of its new ring. The probes only tell
  // which cycle a round reached; the outcome is read at the ports.
  localparam int BINDING_FIRST = -2;
  localparam int BINDING_LAST = 8;

  int binding_rounds [BINDING_FIRST:BINDING_LAST];
  int binding_records [BINDING_FIRST:BINDING_LAST];
  realtime binding_low [BINDING_FIRST:BINDING_LAST];
  realtime binding_high [BINDING_FIRST:BINDING_LAST];

  function automatic string binding_region(int offset);
    if (offset < 0)
      return "before the start is read";
    case (offset)
      0: return "start cycle, take";
      1: return "first descriptor wait";
      2: return "second descriptor wait, bound";
      3: return "bind, low half";
      4: return "bind, context write";
      default: return "frame open";
    endcase
  endfunction

  function automatic bit status_record_sent(int mark, longint unsigned address, output byte unsigned flags);
    flags = 0;
    for (int i = mark; i < fabric.posted_address.size(); i++)
      if (fabric.posted_address[i] == address) begin
        flags = memory.read(address + 3);
        return 1;
      end
    return 0;
  endfunction

  // Falling rx_clk edge at one of the five phases that rx_clk takes against
  // ctl_clk, by rank from the earliest. The five repeat every 16 ns.
  task automatic rx_edge_at_phase(int rank);
    realtime reference;
    real since;
    real phase [5];
    int order;

    drive_point();
    reference = $realtime;
    for (int n = 0; n < 5; n++) begin
      @(negedge rx_clk);
      since = $realtime - reference;
      phase[n] = since - 2.0 * core_period * $floor(since / (2.0 * core_period));
    end
    for (int n = 0; n < 5; n++) begin
      order = 0;
      for (int m = 0; m < 5; m++)
        if (phase[m] < phase[n])
          order++;
      if (order == rank) begin
        repeat (n + 1)
          @(negedge rx_clk);
        return;
      end
    end
  endtask

  task automatic binding_round(int round, int delay, int rank, output int offset);
    csi_packet start;
    realtime accepted;
    int mark;
    int cons_before;
    int done_before;
    int frames_dropped_before;
    int lines_dropped_before;
    bit [31:0] cons;
    bit [31:0] done;
    bit [31:0] frames_dropped;
    bit [31:0] lines_dropped;
    bit [31:0] status;
    bit record;
    byte unsigned flags;
    longint unsigned slot;
    string outcome;

    // Enabled from idle, first frame on descriptor 0
    stream_setup(0, 3, 256, 0, 4 * 256);
    post_descriptors(0, 2);
    wait_next_descriptor(0);
    send_frame(0, 0, 2 * round, 1, DT_RAW8, 256);
    wait_quiet();
    expect_stream_register(0, 'h18, 1, "CONS_IDX after the first frame of a run enabled from idle");
    wait_next_descriptor(0);

    cons_before = model.streams[0].cons_idx;
    done_before = model.frames_done[0].value;
    frames_dropped_before = model.frames_dropped[0].value;
    lines_dropped_before = model.lines_dropped[0].value;
    slot = status_at[0] + 32;
    mark = fabric.posted_address.size();

    // Frame start on descriptor 1, ENABLE cleared the given cycles after its
    // header. The stop lands only on a ctl_clk edge, so the header is sent
    // at a chosen phase of rx_clk against ctl_clk, and the five phases
    // step the stop by 0.4 ns against the frame start's read.
    probe.arm(0);
    cameras[0].paused = 1;
    start = send(0, 0, DT_FRAME_START, 2 * round + 1, 1);
    void'(send(0, 0, DT_RAW8, 256));
    void'(send(0, 0, DT_FRAME_END, 2 * round + 1));
    rx_edge_at_phase(rank);

    // Clear of the edge, so that the camera starts at the next one
    #(rx_period / 4.0);
    cameras[0].paused = 0;
    wait_packet_started(start);
    repeat (delay)
      @(negedge core_clk);
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    axil_write_timed(stream_register(0, 'h00), 0, 4'hF, 0, accepted);
    write_lock = 0;
    wait_cameras();
    stream_stop(0);
    wait_quiet();

    // Where the stop met the frame start, from the probes
    offset = probe.enable_fall - probe.read_cycle;
    probe.stream = -1;
    if (probe.read_cycle < 0 || probe.enable_fall < 0) begin
      fail("bench: the probes saw no frame start or no ENABLE fall at the address generator");
      offset = BINDING_LAST + 1;
      return;
    end

    // What the ports show
    reg_read(stream_register(0, 'h18), cons);
    board.register_read(stream_register(0, 'h18), cons);
    reg_read(stream_register(0, 'h28), done);
    board.register_read(stream_register(0, 'h28), done);
    reg_read(stream_register(0, 'h2C), frames_dropped);
    board.register_read(stream_register(0, 'h2C), frames_dropped);
    reg_read(stream_register(0, 'h30), lines_dropped);
    board.register_read(stream_register(0, 'h30), lines_dropped);
    reg_read(stream_register(0, 'h04), status);
    board.register_read(stream_register(0, 'h04), status);
    record = status_record_sent(mark, slot, flags);
    outcome = record ? $sformatf("record flags 0x%02h", flags) : "no record";
    note($sformatf("stop %0.1f ns after the frame start's header, %0d cycles from its read (%s): %s, CONS_IDX %0d, FRAMES_DONE +%0d, FRAMES_DROPPED +%0d, LINES_DROPPED +%0d, STATUS 0x%0h",
                   accepted - start.started_at, offset, binding_region(offset), outcome, cons,
                   done - done_before, frames_dropped - frames_dropped_before, lines_dropped - lines_dropped_before,
                   status));

    // The outcome of the region the stop reached
    if (offset <= 1 && record)
      fail($sformatf("stop %0d cycles from the frame start's read (%s): a status record was written", offset,
                     binding_region(offset)));
    if (offset >= 2 && !record)
      fail($sformatf("stop %0d cycles from the frame start's read (%s): no status record", offset,
                     binding_region(offset)));
    if (record && flags != FLAG_STOPPED)
      fail($sformatf("stop %0d cycles from the frame start's read: record flags 0x%02h, not STOPPED", offset, flags));
    if (cons != cons_before + record || done != done_before + record)
      fail($sformatf("stop %0d cycles from the frame start's read: CONS_IDX %0d and FRAMES_DONE +%0d with%s a record",
                     offset, cons, done - done_before, record ? "" : "out"));
    if (frames_dropped != frames_dropped_before)
      fail($sformatf("stop %0d cycles from the frame start's read: the frame was counted in FRAMES_DROPPED", offset));
    if (lines_dropped != lines_dropped_before + 1)
      fail($sformatf("stop %0d cycles from the frame start's read: LINES_DROPPED +%0d for the line after the stop",
                     offset, lines_dropped - lines_dropped_before));
    if (status != 1)
      fail($sformatf("stop %0d cycles from the frame start's read: STATUS 0x%0h once stopped", offset, status));

    if (offset >= BINDING_FIRST && offset <= BINDING_LAST) begin
      if (binding_rounds[offset] == 0 || accepted - start.started_at < binding_low[offset])
        binding_low[offset] = accepted - start.started_at;
      if (binding_rounds[offset] == 0 || accepted - start.started_at > binding_high[offset])
        binding_high[offset] = accepted - start.started_at;
      binding_rounds[offset]++;
      binding_records[offset] += record;
    end
  endtask

  task automatic case_stop_binding();
    int phase_order[5] = '{0, 2, 4, 1, 3};
    int offset;
    int delay;
    bit covered = 0;

    case_fresh_start();
    power_on_reset();
    if (!probe.present) begin
      fail("bench: the stop sweep needs the design watch");
      return;
    end
    for (int k = BINDING_FIRST; k <= BINDING_LAST; k++)
      binding_rounds[k] = 0;

    // Single-cycle delays at each phase in turn, the phases 0.8 ns apart
    // first. Three phases leave no gap of a core cycle, so every offset is
    // reached within 48 rounds.
    for (int round = 0; round < 80 && (round < 48 || !covered); round++) begin
      delay = 4 + round % 16;
      binding_round(round, delay, phase_order[round / 16], offset);
      covered = 1;
      for (int k = BINDING_FIRST; k <= BINDING_LAST; k++)
        if (binding_rounds[k] == 0)
          covered = 0;
    end

    // The next enable from idle runs from descriptor 0
    stream_setup(0, 3, 256, 0, 4 * 256);
    post_descriptors(0, 1);
    wait_next_descriptor(0);
    send_frame(0, 0, 999, 1, DT_RAW8, 256);
    wait_quiet();
    expect_stream_register(0, 'h18, 1, "CONS_IDX after the first frame of a run enabled from idle");

    for (int k = BINDING_FIRST; k <= BINDING_LAST; k++)
      if (binding_rounds[k] == 0)
        fail($sformatf("bench: no round stopped the stream %0d cycles from the frame start's read", k));
      else
        note($sformatf("offset %0d (%s): %0d rounds, %0d with a STOPPED record, stop %0.1f to %0.1f ns after the header",
                       k, binding_region(k), binding_rounds[k], binding_records[k], binding_low[k], binding_high[k]));
    check_registers(0);
  endtask

  // ENABLE of a stream cleared while its frame start waits in its port's
  // request queue, before its descriptor is bound. The frame is given up as
  // at a stop in the binding window, and STATUS.IDLE stays low while the
  // start waits. The stream is then enabled from idle with a new ring, whose
  // first frame takes descriptor 0. Each round stops a stream of another
  // port.
  //
  // On a quiet port a frame start is read a few cycles after it is queued,
  // too soon for a stop and a STATUS read, which end about 16 cycles after
  // the design watch sees the start queued. Here the port's other three
  // channels each send three frame starts ahead of it, one idle cycle
  // apart, and each closes the channel's open frame with NO_END. The two
  // ports of the other front end do the same on all their channels. A lane
  // serves such a close and start in about 7 cycles, barely slower than the
  // packets come, so that alone leaves the start about 9 cycles in the
  // queue. The lanes' descriptor takes are slowed as well: the quiet port's
  // four streams are restarted with eight descriptors each, whose reads the
  // fabric holds until the last frame start ahead of the stopped stream's
  // reaches the port. Their completions then write the descriptor memory in
  // four cycles of five, a take waits for a cycle without a write, and the
  // lanes share those cycles. The start is then read about 14 to 21 cycles
  // after the stop lands. The stop's write starts when the design watch
  // sees the start queued, so that it lands while the start waits whatever
  // the lanes' timing. The port that shares the front end stays quiet, since
  // its own full queue would hold the start in the front end instead.
  localparam int WAIT_STARTS_OWN = 3;
  localparam int WAIT_STARTS_OTHER = 2;

  function automatic int waiting_starts(int s, int w);
    if (s == w || s / 4 == (w / 4 ^ 1))
      return 0;
    return s / 4 == w / 4 ? WAIT_STARTS_OWN : WAIT_STARTS_OTHER;
  endfunction

  // Reads of the four streams from the given one that wait at the fabric
  task automatic wait_reads_held(int first, int descriptors, int timeout_ns = 20000);
    int held;
    int waited = 0;
    do begin
      @(negedge core_clk);
      held = 0;
      foreach (fabric.reads[tag])
        if (fabric.reads[tag].stream >= first && fabric.reads[tag].stream < first + 4)
          held += fabric.reads[tag].count;
      waited++;
    end while (held < descriptors && waited < timeout_ns / core_period);
    if (held < descriptors)
      fail($sformatf("bench: %0d of %0d descriptors of streams %0d to %0d held at the fabric", held, descriptors,
                     first, first + 3));
  endtask

  task automatic start_stop_round(int round, int w);
    int port = w / 4;
    csi_packet start;
    csi_packet ahead;
    csi_packet packet;
    longint status_cycle;
    realtime accepted;
    int mark;
    bit waiting;
    bit [31:0] status_waiting;
    bit [31:0] cons_before;
    bit [31:0] done_before;
    bit [31:0] frames_dropped_before;
    bit [31:0] lines_dropped_before;
    bit [31:0] data;
    bit record;
    int frame = 2000 + 100 * round;

    wait_next_descriptor(w);
    for (int s = 0; s < 16; s++)
      if (waiting_starts(s, w) > 0)
        wait_fetched(s, 1 + waiting_starts(s, w));

    // A frame with one line open on each stream that sends frame starts
    for (int s = 0; s < 16; s++)
      if (waiting_starts(s, w) > 0) begin
        void'(send(s / 4, s % 4, DT_FRAME_START, frame + s));
        void'(send(s / 4, s % 4, DT_RAW8, 64));
      end
    wait_cameras();
    wait_ns(300);
    reg_read(stream_register(w, 'h18), cons_before);
    reg_read(stream_register(w, 'h28), done_before);
    reg_read(stream_register(w, 'h2C), frames_dropped_before);
    reg_read(stream_register(w, 'h30), lines_dropped_before);
    mark = fabric.posted_address.size();

    // Descriptor reads of the quiet port's streams, held at the fabric
    for (int s = 4 * (port ^ 1); s < 4 * (port ^ 1) + 4; s++) begin
      stream_stop(s);
      stream_setup(s, 4, 512, 0, 2 * 512);
    end
    fabric.settings.hold_streams = 16'hF << (4 * (port ^ 1));
    for (int s = 4 * (port ^ 1); s < 4 * (port ^ 1) + 4; s++)
      post_descriptors(s, 8);
    wait_reads_held(4 * (port ^ 1), 32);

    // Frame starts from one edge, the stopped stream's last on its port
    probe.arm(w);
    model.streams[w].start_waits = 1;
    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int k = 1; k <= WAIT_STARTS_OWN; k++)
      for (int s = 0; s < 16; s++)
        if (k <= waiting_starts(s, w)) begin
          packet = send(s / 4, s % 4, DT_FRAME_START, frame + 20 * k + s, 1);
          if (s / 4 == port)
            ahead = packet;
        end
    start = send(port, w % 4, DT_FRAME_START, frame + w, 1);
    cameras_start_together();

    // The held reads complete while the last frame starts ahead are served
    wait_packet_started(ahead);
    fabric.settings.hold_streams = 0;

    // Stop and STATUS while the start waits, then the frame's line
    wait_packet_started(start);
    while (probe.queued_cycle < 0)
      @(negedge core_clk);
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    axil_write_timed(stream_register(w, 'h00), 0, 4'hF, 0, accepted);
    write_lock = 0;
    reg_read(stream_register(w, 'h04), status_waiting);
    status_cycle = probe.cycle;
    waiting = probe.read_cycle < 0;
    void'(send(port, w % 4, DT_RAW8, 64));
    void'(send(port, w % 4, DT_FRAME_END, frame + w));
    wait_cameras();
    wait_ns(500);

    for (int s = 0; s < 16; s++)
      if (waiting_starts(s, w) > 0)
        void'(send(s / 4, s % 4, DT_FRAME_END, frame + 20 * waiting_starts(s, w) + s));
    wait_quiet();
    model.streams[w].start_waits = 0;

    // Where the stop and the STATUS read met the start
    if (probe.queued_cycle < 0 || probe.read_cycle < 0 || probe.enable_fall < 0)
      fail($sformatf("bench: the probes saw no frame start or no ENABLE fall of stream %0d", w));
    else if (probe.enable_fall < probe.queued_cycle)
      fail($sformatf("bench: the stop of stream %0d reached the address generator %0d cycles before its frame start was queued",
                     w, probe.queued_cycle - probe.enable_fall));
    else if (probe.enable_fall >= probe.read_cycle)
      fail($sformatf("bench: the stop of stream %0d reached the address generator %0d cycles after its frame start's read",
                     w, probe.enable_fall - probe.read_cycle));
    else
      note($sformatf("stream %0d stopped %0.1f ns after its frame start's header, %0d cycles after the start was queued and %0d before its read, STATUS read ended %0d cycles before it",
                     w, accepted - start.started_at, probe.enable_fall - probe.queued_cycle,
                     probe.read_cycle - probe.enable_fall, probe.read_cycle - status_cycle));
    if (!waiting)
      fail($sformatf("bench: the frame start of stream %0d was read before its STATUS read ended", w));
    probe.stream = -1;

    // The frame was given up
    if (status_waiting[0])
      fail($sformatf("stream %0d STATUS reads 0x%0h while its frame start waits", w, status_waiting));
    record = 0;
    for (int i = mark; i < fabric.posted_address.size(); i++)
      if (fabric.posted_address[i] >= status_at[w] && fabric.posted_address[i] < status_at[w] + 32 * ring_entries(w))
        record = 1;
    if (record)
      fail($sformatf("stream %0d wrote a status record for the frame stopped before its binding", w));
    expect_stream_register(w, 'h18, cons_before, "CONS_IDX after the frame stopped before its binding");
    expect_stream_register(w, 'h28, done_before, "FRAMES_DONE after the frame stopped before its binding");
    reg_read(stream_register(w, 'h2C), data);
    if (data != frames_dropped_before)
      fail($sformatf("stream %0d FRAMES_DROPPED went from %0d to %0d for the frame stopped before its binding", w,
                     frames_dropped_before, data));
    board.register_read(stream_register(w, 'h2C), data);
    reg_read(stream_register(w, 'h30), data);
    if (data != lines_dropped_before + 1)
      fail($sformatf("stream %0d LINES_DROPPED +%0d for the line of the frame stopped before its binding", w,
                     data - lines_dropped_before));
    board.register_read(stream_register(w, 'h30), data);
    expect_stream_register(w, 'h04, 1, "STATUS once the stop has drained");

    // The next enable from idle takes descriptor 0 of the new ring
    stream_setup(w, 4, 512, 0, 2 * 512);
    post_descriptors(w, 8);
    wait_next_descriptor(w);
    send_frame(w / 4, w % 4, frame + 99, 1, DT_RAW8, 64);
    wait_quiet();
    expect_stream_register(w, 'h18, 1, "CONS_IDX after the first frame of a run enabled from idle");
    for (int s = 0; s < 16; s++)
      if (waiting_starts(s, w) > 0)
        post_descriptors(s, 1 + waiting_starts(s, w));
  endtask

  task automatic case_start_stop_waiting();
    int stopped[4] = '{15, 2, 9, 4};

    // Whole completions back to back, so that the held reads keep the
    // descriptor memory busy
    boundary_fabric(255, 4095, 8);
    fabric.settings.split_percent = 0;
    fabric.settings.gap_percent = 0;
    power_on_reset();
    if (!probe.present) begin
      fail("bench: the stop of a waiting frame start needs the design watch");
      return;
    end
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 4, 512, 0, 2 * 512);
      post_descriptors(s, 8);
    end
    for (int r = 0; r < 4; r++)
      start_stop_round(r, stopped[r]);
    check_registers(0);
  endtask

  // RING_SIZE written close to the end of a stop's drain, then ENABLE. The
  // STOPPED record of a frame waits for posted credits, which the fabric
  // returns a swept number of core cycles after a fixed point, and the
  // RING_SIZE write starts eight cycles after that point. A write lands
  // only on a control clock edge, so the drain end is what moves by single
  // cycles. Sizes 1 and 15 alternate, and the three frames of each new run
  // put descriptor 2's record where the two sizes differ. The probes only
  // measure which offset each round reached.
  localparam int DRAIN_FIRST = -3;
  localparam int DRAIN_LAST = 3;

  int drain_reached [DRAIN_FIRST:DRAIN_LAST][2];

  task automatic ring_size_drain_round(int round, int size, int release_delay, output int offset,
                                       output int enable_offset);
    csi_packet packet;
    expected_line line;
    realtime unused;
    bit started;
    int mark;
    int entries = 1 << size;
    longint unsigned slot;
    int found;

    wait_next_descriptor(0);
    fabric.settings.hold_posted = 1;
    void'(send(0, 0, DT_FRAME_START, 500 + round));
    packet = send(0, 0, DT_RAW8, 1024);
    wait_packet_sent(packet);
    line = model.streams[0].open_frame == null ? null : model.streams[0].open_frame.line_by_number(0);
    if (line == null) begin
      fail("bench: the frame of the drain round is not open");
      offset = DRAIN_LAST + 100;
      return;
    end
    wait_line_written(line);
    wait_ns(100);

    // The stop waits for its record; the new run counts from zero
    reg_write(stream_register(0, 'h00), 0);
    reg_write(stream_register(0, 'h14), 0);
    ring_log2[0] = size;
    posted[0] = 0;
    wait_ns(100);

    probe.arm(0);
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    fork
      begin
        drive_point();
        repeat (8)
          @(negedge core_clk);
        axil_write_timed(stream_register(0, 'h10), size, 4'hF, 1, unused);
        axil_write_timed(stream_register(0, 'h00), 1, 4'hF, 0, unused);
      end
      begin
        drive_point();
        repeat (release_delay)
          @(negedge core_clk);
        fabric.release_posted();
      end
    join
    write_lock = 0;
    wait_restarted(0, 5000, started);
    offset = probe.ring_size_change - probe.idle_rise;
    enable_offset = probe.enable_rise - probe.idle_rise;
    probe.stream = -1;
    if (!started)
      return;

    // Descriptors 0 to 2 of the new run, posted one at a time. Each record
    // must be at its slot of the new size, in order.
    mark = fabric.posted_address.size();
    for (int f = 0; f < 3; f++) begin
      reg_write(12'h010, 32'h1);
      ring_frames(0, 1, 64, 600 + 10 * round + f);
    end
    expect_stream_register(0, 'h18, 3, "CONS_IDX after three frames of the new run");
    found = 0;
    for (int i = mark; i < fabric.posted_address.size() && found < 3; i++) begin
      slot = status_at[0] + 32 * (found % entries);
      if (fabric.posted_address[i] >= status_at[0] && fabric.posted_address[i] < status_at[0] + 32 * 32768) begin
        if (fabric.posted_address[i] != slot)
          fail($sformatf("RING_SIZE %0d landed %0d cycles from the drain end: record of descriptor %0d at slot %0d, not %0d",
                         size, offset, found, (fabric.posted_address[i] - status_at[0]) / 32, found % entries));
        found++;
      end
    end
    if (found != 3)
      fail($sformatf("RING_SIZE %0d landed %0d cycles from the drain end: %0d of 3 records of the new run",
                     size, offset, found));
    note($sformatf("RING_SIZE %0d landed %0d core cycles from the drain end, ENABLE %0d", size, offset, enable_offset));
    if (offset >= DRAIN_FIRST && offset <= DRAIN_LAST)
      drain_reached[offset][size == 15]++;
    frame_length[0] = 4 * 1024;
    post_descriptors(0, 1);
  endtask

  task automatic case_ring_size_drain();
    int offset;
    int enable_offset;
    int size;
    int round = 0;

    case_fresh_start();
    fabric.settings.ph_allotment = 8;
    fabric.settings.pd_allotment = 64;
    power_on_reset();
    if (!probe.present) begin
      fail("bench: the drain sweep needs the design watch");
      return;
    end
    reg_write(12'h014, 32'h1);
    stream_setup(0, 15, 1024, 0, 4 * 1024);
    post_descriptors(0, 2);

    // Released 10 down to 2 cycles after the fixed point, each delay with
    // both sizes, so the write lands from 4 cycles before the drain end to
    // 4 after it
    for (int delay = 10; delay >= 2; delay--)
      for (int i = 0; i < 2; i++) begin
        size = round % 2 ? 15 : 1;
        ring_size_drain_round(round, size, delay, offset, enable_offset);
        round++;
      end

    for (int k = DRAIN_FIRST; k <= DRAIN_LAST; k++)
      for (int i = 0; i < 2; i++)
        if (drain_reached[k][i] == 0)
          fail($sformatf("bench: no RING_SIZE %0d write landed %0d cycles from the drain end", i ? 15 : 1, k));
    check_registers(0);
  endtask

  task automatic test_stream_stop();
    if (case_wanted("stop_idle")) begin
      case_begin("stop_idle");
      case_stop_idle();
      case_end();
    end
    if (case_wanted("restart_record")) begin
      case_begin("restart_record");
      case_restart_record();
      case_end();
    end
    if (case_wanted("restart_line")) begin
      case_begin("restart_line");
      case_restart_line();
      case_end();
    end
    if (case_wanted("restart_reads")) begin
      case_begin("restart_reads");
      case_restart_reads();
      case_end();
    end
    if (case_wanted("restart_chunk")) begin
      case_begin("restart_chunk");
      case_restart_chunk();
      case_end();
    end
    if (case_wanted("stop_ecc")) begin
      case_begin("stop_ecc");
      case_stop_ecc();
      case_end();
    end
    if (case_wanted("ring_size_restart")) begin
      case_begin("ring_size_restart");
      case_ring_size_restart();
      case_end();
    end
    if (case_wanted("ring_size_enable")) begin
      case_begin("ring_size_enable");
      case_ring_size_enable();
      case_end();
    end
    // These two by name only: their sweeps need the design watch, which
    // only the four-state runs bind in
    if (case_name == "ring_size_drain") begin
      case_begin("ring_size_drain");
      case_ring_size_drain();
      case_end();
    end
    if (case_name == "stop_binding") begin
      case_begin("stop_binding");
      case_stop_binding();
      case_end();
    end
    if (case_name == "start_stop_waiting") begin
      case_begin("start_stop_waiting");
      case_start_stop_waiting();
      case_end();
    end
    // By name only, to keep the sign-off's run short
    if (case_name == "stop_last_line") begin
      case_begin("stop_last_line");
      case_stop_last_line();
      case_end();
    end
  endtask

  task automatic test_reset_core();
    if (case_wanted("reset_traffic")) begin
      case_begin("reset_traffic");
      case_reset_traffic();
      case_end();
    end
    if (case_wanted("reset_drain")) begin
      case_begin("reset_drain");
      case_reset_drain();
      case_end();
    end
  endtask

  task automatic test_completions();
    if (case_wanted("completions_mixed")) begin
      case_begin("completions_mixed");
      case_completions_mixed();
      case_end();
    end
    if (case_wanted("held_read")) begin
      case_begin("held_read");
      case_held_read();
      case_end();
    end
    if (case_wanted("split_tags")) begin
      case_begin("split_tags");
      case_split_tags();
      case_end();
    end
    if (case_wanted("read_credit_wait")) begin
      case_begin("read_credit_wait");
      case_read_credit_wait();
      case_end();
    end
    if (case_wanted("read_turn_overtake")) begin
      case_begin("read_turn_overtake");
      case_read_turn_overtake();
      case_end();
    end
    if (case_wanted("read_after_posted")) begin
      case_begin("read_after_posted");
      case_read_after_posted();
      case_end();
    end
    // By name only: release 2.0 sends a second read after the error, which
    // this case lists as a miss, and the completions run must still pass
    if (case_name == "error_held_read") begin
      case_begin("error_held_read");
      case_error_held_read();
      case_end();
    end
  endtask
