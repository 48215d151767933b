// Cases of the csidma testbench for descriptor reads at egress, read tags and ring sizes

  // Core cycles from a packet's last word at the pins to the header of the
  // first posted write after it into [low, high), or -1 if none has left
  function automatic int header_delay(csi_packet packet, longint unsigned low, longint unsigned high);
    foreach (fabric.posted_sop[i])
      if (fabric.posted_sop[i] > packet.finished_at && fabric.posted_address[i] >= low
          && fabric.posted_address[i] < high)
        return int'((fabric.posted_sop[i] - packet.finished_at) / core_period);
    return -1;
  endfunction

  // A frame of one 256-byte line on a stream with a fetched descriptor in a
  // page-aligned buffer. Gives the header delays of its chunk (from the
  // line's last word) and of its status record (from the frame end's).
  task automatic timed_frame(int s, int number, int timeout_ns, output int chunk_delay, output int record_delay);
    csi_packet line;
    csi_packet frame_end;
    expected_frame frame;
    int waited = 0;

    chunk_delay = -1;
    record_delay = -1;
    void'(send(s / 4, s % 4, DT_FRAME_START, number));
    line = send(s / 4, s % 4, DT_RAW8, 256);
    frame_end = send(s / 4, s % 4, DT_FRAME_END, number);
    wait_packet_sent(frame_end);
    if (!model.frame_of_packet.exists(line.id)) begin
      fail($sformatf("bench: the line of stream %0d found no open frame", s));
      return;
    end
    frame = model.frame_of_packet[line.id];
    while ((chunk_delay < 0 || record_delay < 0) && waited < timeout_ns / core_period) begin
      @(negedge core_clk);
      waited++;
      chunk_delay = header_delay(line, frame.buffer, frame.buffer + 256);
      record_delay = header_delay(frame_end, frame.status_address, frame.status_address + 32);
    end
  endtask

  // Posted writes pass a descriptor read that waits for a non-posted credit.
  // The fabric grants one non-posted credit and holds its return, so stream
  // 1's second read waits at egress. Frames of stream 0 and of stream 1
  // itself must then send their chunk and status record within the
  // ready-to-header bound. The bound is judged at the ports: each header
  // delay may exceed the largest delay seen with egress free by at most the
  // bound's margin over the five-cycle pipeline.
  task automatic case_read_credit_wait();
    int margin = 9 - 5;
    int chunk_free = 0;
    int record_free = 0;
    int chunk_delay[2];
    int record_delay[2];
    int reads_before;
    int writes_before;
    int waited;

    case_fresh_start();
    fabric.settings.nph_allotment = 1;
    power_on_reset();
    stream_setup(0, 3, 256, 0, 256);
    stream_setup(1, 3, 256, 0, 256);

    // Header delays with egress free, on both streams
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < 2; s++) begin
        post_descriptors(s, 1, 256, allocate(256, 0));
        wait_next_descriptor(s);
        timed_frame(s, 10 * round + s, 2000, chunk_delay[s], record_delay[s]);
        note($sformatf("stream %0d with egress free: chunk header %0d cycles after the line, record %0d after the frame end",
                       s, chunk_delay[s], record_delay[s]));
        if (chunk_delay[s] < 0 || record_delay[s] < 0) begin
          fail($sformatf("stream %0d: chunk or status record not sent with egress free", s));
          return;
        end
        if (chunk_delay[s] > chunk_free)
          chunk_free = chunk_delay[s];
        if (record_delay[s] > record_free)
          record_free = record_delay[s];
      end
    wait_quiet();

    // Stream 0 holds a descriptor, stream 1's first read takes the only
    // credit and its second read waits at egress
    post_descriptors(0, 1, 256, allocate(256, 0));
    wait_next_descriptor(0);
    fabric.settings.hold_nph = 1;
    reads_before = fabric.read_requests;
    post_descriptors(1, 1, 256, allocate(256, 0));
    wait_next_descriptor(1);
    post_descriptors(1, 1, 256, allocate(256, 0));
    wait_ns(300);
    if (fabric.read_requests != reads_before + 1) begin
      fail($sformatf("bench: %0d of stream 1's two reads left with one non-posted credit",
                     fabric.read_requests - reads_before));
      return;
    end

    writes_before = fabric.writes;
    timed_frame(0, 100, 2000, chunk_delay[0], record_delay[0]);
    timed_frame(1, 101, 2000, chunk_delay[1], record_delay[1]);
    note($sformatf("posted writes while the read waits: %0d", fabric.writes - writes_before));
    if (fabric.read_requests != reads_before + 1)
      fail("stream 1's second read left egress without a non-posted credit");
    if (fabric.writes == writes_before)
      fail("posted writes while the read waits: 0");
    for (int s = 0; s < 2; s++) begin
      if (chunk_delay[s] < 0)
        fail($sformatf("the chunk of stream %0d did not leave while a read waits for a non-posted credit", s));
      else if (chunk_delay[s] > chunk_free + margin)
        fail($sformatf("the chunk of stream %0d left %0d cycles after its line while a read waits, %0d with egress free",
                       s, chunk_delay[s], chunk_free));
      if (record_delay[s] < 0)
        fail($sformatf("the status record of stream %0d did not leave while a read waits for a non-posted credit", s));
      else if (record_delay[s] > record_free + margin)
        fail($sformatf("the status record of stream %0d left %0d cycles after its frame end while a read waits, %0d with egress free",
                       s, record_delay[s], record_free));
    end

    // The read leaves when the credit returns
    reads_before = fabric.read_requests;
    fabric.release_nph();
    waited = 0;
    while (fabric.read_requests == reads_before && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (fabric.read_requests == reads_before)
      fail("the waiting read was not sent when its non-posted credit returned");
    wait_next_descriptor(1);
    send_frame(0, 1, 102, 1, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);
  endtask

  // A fabric that returns a non-posted credit only once no posted write is
  // owed, with one credit in all. If a read held for its credit blocks the
  // posted writes, neither side moves again. A sweep first brings a read to
  // egress while posted writes are owed and the credit is away, from about
  // 15 cycles before a chunk becomes ready to about 13 after it, so that
  // the meeting does not hang on the seed's timing. Then six streams on four ports post
  // their descriptors as the rings free, so reads keep meeting chunks and
  // status records at egress at random.
  task automatic case_read_after_posted();
    int delays[13] = '{-12, -6, -3, 0, 2, 3, 4, 5, 6, 8, 10, 12, 16};
    int writer = 2;
    int first_reader = 6;
    int second_reader = 10;
    int streams[6] = '{0, 1, 4, 5, 8, 12};
    int frames = 4;
    int idle_limit = 20000;
    bit done = 0;

    case_fresh_start();
    fabric.settings.nph_allotment = 1;
    fabric.settings.nph_after_posted = 1;
    power_on_reset();

    // Sweep on streams that the random part leaves alone
    stream_setup(writer, 3, 256, 0, 2 * 256);
    stream_setup(first_reader, 3, 256, 0, 256);
    stream_setup(second_reader, 3, 256, 0, 256);
    foreach (delays[k]) begin
      posted_meet(writer, first_reader, second_reader, delays[k], 40 + k, idle_limit);
      if (error_count > case_first_error)
        return;
    end
    note($sformatf("the reads of stream %0d waited for posted writes with doorbells %0d to %0d cycles after the line",
                   second_reader, delays[0], delays[$size(delays) - 1]));

    // Random part
    foreach (streams[i])
      stream_setup(streams[i], 1, 256, 0, 2 * 256);
    traffic_generation++;
    foreach (streams[i]) begin
      automatic int s = streams[i];
      fork
        stream_driver(s, frames, traffic_generation);
        stream_frames(s, frames, 2, DT_RAW8, 256, -1, traffic_generation);
      join_none
    end

    while (!done) begin
      @(negedge core_clk);
      done = model.quiet();
      foreach (streams[i])
        if (model.streams[streams[i]].taken < frames)
          done = 0;
      foreach (cameras[p])
        if (!cameras[p].idle())
          done = 0;
      if (!done && posted_stuck(idle_limit)) begin
        traffic_generation++;
        break;
      end
    end
    note($sformatf("the fabric held its non-posted credit back for %0d cycles", fabric.nph_deferred));
    if (done) begin
      wait_quiet();
      if (fabric.nph_deferred == 0)
        fail("bench: no non-posted credit waited for posted writes");
      check_registers(0);
    end
  endtask

  // Egress has been idle for the limit with posted writes owed, so the
  // fabric and a held read wait for each other
  function automatic bit posted_stuck(int idle_limit);
    if (!model.posted_due() || fabric.cycle - fabric.last_beat <= idle_limit)
      return 0;
    fail($sformatf("egress sent nothing for %0d cycles with posted writes owed and %0d non-posted credit held back",
                   idle_limit, fabric.nph_held));
    return 1;
  endfunction

  // The writer sends a frame of two 256-byte lines and its frame end back
  // to back, so that posted writes are owed from the first line's header
  // until the status record has left. The first reader's read leaves after
  // that header and takes the only credit, which the fabric then keeps
  // until the record is written. The second reader's doorbell is written
  // the given number of core cycles after the first line's last word
  // (before it, if negative). Its read reaches egress about three cycles
  // before the first chunk is ready at a delay of 0. The readers then use
  // their descriptors in frames of their own.
  task automatic posted_meet(int writer, int first_reader, int second_reader, int delay, int number,
                             int idle_limit);
    csi_packet line;
    realtime doorbell_at;
    int reads_before;
    int deferred_before;
    int cycles = 0;
    bit waited = 0;

    post_descriptors(writer, 1);
    wait_next_descriptor(writer);
    wait_quiet();

    void'(send(writer / 4, writer % 4, DT_FRAME_START, number, 0));
    line = send(writer / 4, writer % 4, DT_RAW8, 256, 0);
    void'(send(writer / 4, writer % 4, DT_RAW8, 256, 0));
    void'(send(writer / 4, writer % 4, DT_FRAME_END, number, 0));
    wait_packet_started(line);

    reads_before = fabric.read_requests;
    post_descriptors(first_reader, 1);
    wait_read(reads_before, first_reader);
    if (fabric.nph_held == 0) begin
      fail($sformatf("bench: stream %0d's read left after the posted writes of stream %0d drained", first_reader,
                     writer));
      return;
    end

    doorbell_at = line.started_at + (line.burst_words - 1) * rx_period + delay * core_period;
    while ($realtime < doorbell_at)
      @(negedge core_clk);
    reads_before = fabric.read_requests;
    deferred_before = fabric.nph_deferred;
    post_descriptors(second_reader, 1);

    while (fabric.read_requests == reads_before || !model.quiet()) begin
      @(negedge core_clk);
      cycles++;
      if (fabric.read_requests == reads_before && fabric.nph_deferred > deferred_before)
        waited = 1;
      if (posted_stuck(idle_limit))
        return;
      if (cycles > 2 * idle_limit) begin
        fail($sformatf("stream %0d's read or stream %0d's status record still waits after %0d cycles", second_reader,
                       writer, cycles));
        return;
      end
    end
    if (!waited) begin
      fail($sformatf("bench: stream %0d's read %0d cycles after the line did not wait for posted writes",
                     second_reader, delay));
      return;
    end

    wait_next_descriptor(first_reader);
    wait_next_descriptor(second_reader);
    send_frame(first_reader / 4, first_reader % 4, number, 1, DT_RAW8, 256);
    send_frame(second_reader / 4, second_reader % 4, number, 1, DT_RAW8, 256);
    wait_quiet();
  endtask

  // The read of a doorbell reaches the fabric
  task automatic wait_read(int reads_before, int s);
    int waited = 0;
    while (fabric.read_requests == reads_before && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (fabric.read_requests == reads_before)
      fail($sformatf("no descriptor read for stream %0d's doorbell with %0d reads outstanding at the fabric", s,
                     fabric.outstanding()));
  endtask

  // Every tag once carries a read that comes back in two pieces before the
  // next read is issued. Four streams hold one-descriptor reads whose
  // completions the fabric keeps, so that each test read, two descriptors
  // of one of eight other streams, finds a new tag. Every stream must then
  // reach IDLE, which needs every tag retired.
  task automatic case_split_tags();
    int holders[4] = '{0, 1, 2, 3};
    int testers[8] = '{4, 5, 6, 7, 8, 9, 10, 11};
    int holder = 0;
    int tester = 0;
    int reads_before;
    int s;
    bit [31:0] tested = 0;

    case_fresh_start();
    fabric.settings.split_always = 1;
    fabric.settings.gap_percent = 0;
    fabric.settings.beat_gap_percent = 20;
    fabric.settings.latency_min = 12;
    fabric.settings.latency_max = 40;
    power_on_reset();
    foreach (holders[i]) begin
      stream_setup(holders[i], 3, 256, 0, 256);
      fabric.settings.hold_streams[holders[i]] = 1;
    end
    foreach (testers[i])
      stream_setup(testers[i], 3, 256, 0, 256);

    while (tester < 4 * 8 && tested != 32'hFFFF_FFFF) begin
      s = testers[tester / 4];
      reads_before = fabric.read_requests;
      post_descriptors(s, 2);
      wait_read(reads_before, s);
      if (fabric.read_requests == reads_before)
        break;
      wait_fetched(s, 2 * (tester % 4 + 1));
      tester++;
      if (fabric.split_alone[fabric.last_tag])
        tested[fabric.last_tag] = 1;
      if (tested == 32'hFFFF_FFFF || holder == 4 * 8)
        break;

      s = holders[holder / 8];
      holder++;
      reads_before = fabric.read_requests;
      post_descriptors(s, 1);
      wait_read(reads_before, s);
      if (fabric.read_requests == reads_before)
        break;
    end
    if (tested != 32'hFFFF_FFFF)
      fail($sformatf("tags never answered in pieces ahead of the next read: 0x%08h", ~tested));

    // Held reads answered, and two frames from descriptors that came in pieces
    fabric.settings.hold_streams = 0;
    foreach (holders[i])
      wait_fetched(holders[i], model.streams[holders[i]].fetch_index);
    send_frame(1, 0, 700, 1, DT_RAW8, 256);
    send_frame(2, 3, 701, 1, DT_RAW8, 256);
    wait_quiet();
    foreach (holders[i])
      stream_stop(holders[i]);
    foreach (testers[i])
      stream_stop(testers[i]);
    check_registers(0);
  endtask

  // Frames of one short line each, a descriptor posted whenever the stream
  // has taken all that were posted, so that a small ring wraps
  task automatic ring_frames(int s, int frames, int word_count, int number);
    csi_packet start;
    for (int f = 0; f < frames; f++) begin
      if (posted[s] <= model.streams[s].taken)
        post_descriptors(s, 1);
      wait_next_descriptor(s);
      start = send(s / 4, s % 4, DT_FRAME_START, number + f);
      void'(send(s / 4, s % 4, DT_RAW8, word_count));
      void'(send(s / 4, s % 4, DT_FRAME_END, number + f));
      wait_packet_started(start);
    end
    wait_quiet();
  endtask

  // RING_SIZE, CTRL=0, PROD_IDX=0 and CTRL=1 written back to back inside a
  // 4 KB line of an open frame, from size 3 to 1, 1 to 3 and 3 to 1. The
  // new run fetches its ring at the new size and its five status records go
  // to the slots of that size, though RING_SIZE is written again while it
  // runs.
  task automatic case_ring_size_restart();
    int offsets[3] = '{40, 500, 950};
    int sizes[3] = '{1, 3, 1};
    csi_packet packet;
    bit started;
    realtime unused;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 4096, 0, 4 * 4096);
    post_descriptors(0, 2);

    foreach (offsets[k]) begin
      wait_next_descriptor(0);
      void'(send(0, 0, DT_FRAME_START, 300 + k));
      void'(send(0, 0, DT_RAW8, 512));
      packet = send(0, 0, DT_RAW8, 4096);
      void'(send(0, 0, DT_RAW8, 512));
      void'(send(0, 0, DT_FRAME_END, 300 + k));
      while (!(cameras[0].current == packet && cameras[0].word_index >= offsets[k]))
        @(negedge core_clk);

      while (write_lock)
        @(negedge core_clk);
      write_lock = 1;
      axil_write_timed(stream_register(0, 'h10), sizes[k], 4'hF, 0, unused);
      axil_write_timed(stream_register(0, 'h00), 0, 4'hF, 0, unused);
      axil_write_timed(stream_register(0, 'h14), 0, 4'hF, 0, unused);
      axil_write_timed(stream_register(0, 'h00), 1, 4'hF, 0, unused);
      write_lock = 0;
      ring_log2[0] = sizes[k];
      refill_ring(0, 2, 4 * 4096);
      reg_write(stream_register(0, 'h14), 2);

      wait_cameras();
      wait_restarted(0, 20000, started);
      if (!started)
        break;
      // For the next start only
      frame_length[0] = 4 * 4096;
      reg_write(stream_register(0, 'h10), 15);
      ring_frames(0, 5, 256, 320 + 10 * k);
      expect_stream_register(0, 'h18, 5, "CONS_IDX after five frames of the new run");
      reg_check(stream_register(0, 'h28));
      reg_check(stream_register(0, 'h30));
      if (posted[0] <= model.streams[0].taken)
        post_descriptors(0, 1);
    end
    check_registers(0);
  endtask

  // Short lines of a disabled stream keep its refused line opens going
  // while RING_SIZE and then ENABLE are written, at a delay that moves by
  // 1.3 ns each time, forty times, with sizes 1 and 15 in turn and a core
  // reset before one of them. Three frames then put descriptor 2's record
  // where the two sizes differ.
  bit flood_on = 0;

  task automatic line_flood(int s);
    while (flood_on) begin
      if (cameras[s / 4].queue.size() < 2)
        void'(send(s / 4, s % 4, DT_RAW8, 4, 1));
      @(negedge rx_clk);
    end
  endtask

  task automatic case_ring_size_enable();
    int size;
    realtime unused;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 1, 256, 0, 256);
    stream_stop(0);

    for (int k = 0; k < 40; k++) begin
      size = k % 2 ? 15 : 1;
      flood_on = 1;
      cameras[0].paused = 0;
      fork
        line_flood(0);
      join_none

      if (k == 20) begin
        wait_ns(200);
        flood_on = 0;
        core_reset_pulse(64.0);
        after_core_reset();
        flood_on = 1;
        cameras[0].paused = 0;
        fork
          line_flood(0);
        join_none
      end

      // A new ring, two descriptors posted before ENABLE
      ring_generation[0]++;
      ring_at[0] = RING_REGION + ring_generation[0] * 64'h10_0000;
      status_at[0] = STATUS_REGION + ring_generation[0] * 64'h10_0000;
      ring_log2[0] = size;
      posted[0] = 0;
      frame_length[0] = 256;
      reg_write(stream_register(0, 'h08), ring_at[0][31:0]);
      reg_write(stream_register(0, 'h0C), ring_at[0][63:32]);
      reg_write(stream_register(0, 'h1C), 256);
      reg_write(stream_register(0, 'h20), status_at[0][31:0]);
      reg_write(stream_register(0, 'h24), status_at[0][63:32]);
      for (int i = 0; i < 2; i++) begin
        memory.write_descriptor(ring_at[0] + 16 * i, allocate(256) | random.range(0, 31), 256 | random.range(0, 31));
        posted[0]++;
      end
      reg_write(stream_register(0, 'h14), 2);

      wait_ns(20.0 + 1.3 * k);
      while (write_lock)
        @(negedge core_clk);
      write_lock = 1;
      axil_write_timed(stream_register(0, 'h10), size, 4'hF, 0, unused);
      axil_write_timed(stream_register(0, 'h00), 1, 4'hF, 0, unused);
      write_lock = 0;

      flood_on = 0;
      cameras[0].flush();
      wait_cameras();
      ring_frames(0, 3, 64, 100 * k);
      expect_stream_register(0, 'h18, 3, "CONS_IDX after three frames");
      stream_stop(0);
    end
    check_registers(0);
  endtask

  // A read that waits for its non-posted credit gets the credit back in the
  // cycle that a chunk of stream 4 becomes ready at idle, and takes its turn
  // first. Stream 0's chunk becomes ready two cycles after stream 4's, and
  // with the round robin past the read it goes ahead of stream 4's. Stream
  // 15 sends a lone line before each round so that the arbiter's last grant
  // is above stream 4. The read's turn is contention (block specification,
  // Ready to header), so stream 4's header may come at most the read's two
  // cycles and one chunk of stream 0 later than in the same round with no
  // read waiting, and never without the read being sent. The lines end a few
  // words apart (264 bytes against 252, 248 or 244, the shorter one sent one
  // to three words later) and the credit returns at swept cycles, so that
  // the alignment is met whatever the receive clock's phase.
  task automatic case_read_turn_overtake();
    int watched = 4;
    int later = 0;
    int pointer = 15;
    int reader = 8;
    int read_cost = 2;
    int chunk_cycles = 9;
    int shorter[3] = '{252, 248, 244};
    int free_worst = 0;
    int worst_with_read = 0;
    int delay;
    int reads_before;
    int waited;
    int number = 10;
    csi_packet line;
    expected_frame frame;

    case_fresh_start();
    fabric.settings.nph_allotment = 1;
    power_on_reset();
    stream_setup(watched, 3, 512, 0, 512 * 1024);
    stream_setup(later, 3, 512, 0, 512 * 1024);
    stream_setup(pointer, 3, 512, 0, 512 * 1024);
    stream_setup(reader, 3, 256, 0, 256);
    post_descriptors(watched, 1);
    // The later stream's buffer starts on a page, so that none of its short
    // lines is split at 4 KB and its chunk costs the 9 cycles allowed below
    post_descriptors(later, 1, 0, allocate(512 * 1024, 0));
    post_descriptors(pointer, 1);
    wait_next_descriptor(watched);
    wait_next_descriptor(later);
    wait_next_descriptor(pointer);
    void'(send(watched / 4, watched % 4, DT_FRAME_START, 1));
    void'(send(later / 4, later % 4, DT_FRAME_START, 2));
    void'(send(pointer / 4, pointer % 4, DT_FRAME_START, 3));
    wait_cameras();

    // Rounds with no read waiting give stream 4's header delay with egress free
    for (int round = 0; round < 2 * 3; round++) begin
      overtake_round(watched, later, pointer, shorter[round % 3], round % 3 + 1, line);
      wait_cameras();
      wait_ns(200);
      frame = model.frame_of_packet[line.id];
      delay = header_delay(line, frame.buffer, frame.buffer + 512 * 1024);
      if (delay > free_worst)
        free_worst = delay;
    end
    note($sformatf("stream %0d's header with no read waiting: %0d cycles after its line", watched, free_worst));

    // The only credit goes to a read of the read stream, and its next read waits
    fabric.settings.hold_nph = 1;
    post_descriptors(reader, 1);
    wait_next_descriptor(reader);

    for (int d = 3; d < 9; d++) begin
      foreach (shorter[k]) begin
        wait_next_descriptor(reader);
        void'(send(reader / 4, reader % 4, DT_FRAME_START, number));
        void'(send(reader / 4, reader % 4, DT_FRAME_END, number));
        number++;
        wait_cameras();
        wait_ns(300);
        reads_before = fabric.read_requests;
        post_descriptors(reader, 1);
        wait_ns(200);
        if (fabric.read_requests != reads_before) begin
          fail("bench: the read stream's read left with no non-posted credit");
          return;
        end

        overtake_round(watched, later, pointer, shorter[k], k + 1, line);
        repeat (d) @(posedge core_clk);
        fabric.release_nph();
        fabric.settings.hold_nph = 1;
        waited = 0;
        while (fabric.read_requests == reads_before && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
        if (fabric.read_requests == reads_before)
          fail("the waiting read was not sent when its non-posted credit returned");
        wait_cameras();
        wait_ns(200);
        frame = model.frame_of_packet[line.id];
        delay = header_delay(line, frame.buffer, frame.buffer + 512 * 1024);
        if (delay < 0 || delay > free_worst + read_cost + chunk_cycles)
          fail($sformatf("credit back %0d cycles after stream %0d's line: its header %0d cycles after the line, %0d with no read waiting",
                         d, watched, delay, free_worst));
        if (delay > worst_with_read)
          worst_with_read = delay;
      end
    end
    note($sformatf("stream %0d's header with the read's credit returning: at most %0d cycles after its line",
                   watched, worst_with_read));
    fabric.release_nph();
    fabric.settings.hold_nph = 0;
    wait_next_descriptor(reader);
    wait_quiet();
    check_registers(0);
  endtask

  // One round: a lone line of the pointer stream, then 264 bytes on the
  // watched stream and a shorter line on the later stream, sent words later
  task automatic overtake_round(int watched, int later, int pointer, int later_bytes, int later_words,
                                output csi_packet watched_line);
    void'(send(pointer / 4, pointer % 4, DT_RAW8, 256));
    wait_cameras();
    wait_ns(100);
    watched_line = send(watched / 4, watched % 4, DT_RAW8, 264);
    wait_ns(rx_period * later_words);
    void'(send(later / 4, later % 4, DT_RAW8, later_bytes));
    wait_packet_sent(watched_line);
  endtask

  // Until every closed frame has its record, while reads may still be held
  task automatic wait_records(int timeout_ns = 40000);
    int waited = 0;
    while (!model.quiet() && waited < timeout_ns / core_period) begin
      @(negedge core_clk);
      waited++;
    end
    if (!model.quiet())
      fail("status records still missing while a read is held");
  endtask

  task automatic expect_fetch_error(int s, bit value, string when);
    bit [31:0] data;
    reg_read(stream_register(s, 'h04), data);
    board.register_read(stream_register(s, 'h04), data);
    if (data[2] != value)
      fail($sformatf("stream %0d STATUS 0x%0h %s: FETCH_ERROR %s", s, data, when, value ? "clear" : "set"));
  endtask

  // An error completion stops stream 0 while its next descriptor read
  // waits in egress. The fabric grants one non-posted credit and holds its
  // return, so the first read of eight posted descriptors leaves and the
  // second waits; the first is answered with an error status. The waiting
  // read must still leave once, its completion be taken and its
  // descriptors dropped, and FETCH_ERROR stay set through doorbells,
  // register writes, an interrupt clear and the stop, until ENABLE is set
  // from idle. Streams 4 and 9 send frames throughout. In round 1 the held
  // read's completion is kept back while ENABLE is cleared and set again,
  // so the restart waits for it.
  task automatic error_held_round(int round, int others[2]);
    int reads_before;
    int fetched_before;
    int waited;
    bit [31:0] data;

    fabric.settings.hold_nph = 1;
    fabric.settings.hold_streams[0] = 1;
    fabric.settings.error_stream = 0;
    reads_before = fabric.read_requests;
    fetched_before = model.streams[0].fetch_index;
    post_descriptors(0, 8);
    waited = 0;
    while (fabric.read_requests == reads_before && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_ns(300);
    if (fabric.read_requests != reads_before + 1 || model.streams[0].fetch_index != fetched_before + 4) begin
      fail($sformatf("bench: %0d reads left with one non-posted credit, %0d descriptors of stream 0",
                     fabric.read_requests - reads_before, model.streams[0].fetch_index - fetched_before));
      return;
    end

    // Posted writes of the other streams pass the waiting read
    foreach (others[i])
      send_frame(others[i] / 4, others[i] % 4, 30 * round + i, 2, DT_RAW8, 256);
    wait_cameras();
    wait_records();

    // The first read is answered with an error status
    model.read_waits_at_egress(0);
    fabric.settings.hold_streams[0] = 0;
    waited = 0;
    while (!model.streams[0].fetch_error && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!model.streams[0].fetch_error) begin
      fail("bench: the error completion of stream 0 was not sent");
      return;
    end
    wait_ns(100);
    expect_fetch_error(0, 1, "after the error completion");
    reg_check(12'h018);

    // The credit comes back and the held read leaves, once
    fetched_before = model.streams[0].fetch_index;
    reads_before = fabric.read_requests;
    if (round == 1)
      fabric.settings.hold_streams[0] = 1;
    fabric.release_nph();
    waited = 0;
    while (fabric.read_requests == reads_before && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_ns(500);
    if (model.streams[0].reads_at_egress != 0)
      fail("the read held in egress was not sent after the error completion");
    if (fabric.read_requests != reads_before + 1)
      fail($sformatf("%0d reads left after the error completion, not the one held in egress",
                     fabric.read_requests - reads_before));
    expect_fetch_error(0, 1, "after the held read left");

    if (round == 0) begin
      // Its completion is taken, not counted as bad, and its descriptors dropped
      waited = 0;
      while (fabric.outstanding() != 0 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      wait_ns(100);
      reg_check(12'h018);
      send_frame(0, 0, 700, 1, DT_RAW8, 256);
      wait_quiet();
      expect_fetch_error(0, 1, "after the held read's completion");

      // Nothing else clears FETCH_ERROR or starts a read
      reads_before = fabric.read_requests;
      reg_write(stream_register(0, 'h14), 8);
      expect_fetch_error(0, 1, "after a doorbell");
      reg_write(stream_register(0, 'h00), 1);
      expect_fetch_error(0, 1, "after CTRL written with ENABLE still set");
      reg_write(stream_register(0, 'h00), 3);
      reg_write(stream_register(0, 'h00), 1);
      expect_fetch_error(0, 1, "after UNPACK set and cleared");
      reg_write(stream_register(0, 'h10), 3);
      reg_write(stream_register(0, 'h08), ring_at[0][31:0]);
      expect_fetch_error(0, 1, "after RING_SIZE and RING_BASE_LO written");
      reg_write(12'h010, 32'h000F_FFFF);
      expect_fetch_error(0, 1, "after IRQ_STATUS cleared");
      wait_ns(500);
      if (fabric.read_requests != reads_before)
        fail($sformatf("stream 0 read descriptors %0d times after its fetch error", fabric.read_requests - reads_before));
      send_frame(0, 0, 701, 1, DT_RAW8, 256);
      wait_quiet();

      // Stopped, idle, and FETCH_ERROR still set until the enable from idle
      stream_stop(0);
      reg_read(stream_register(0, 'h04), data);
      board.register_read(stream_register(0, 'h04), data);
      if (data != 32'h5)
        fail($sformatf("stream 0 STATUS 0x%0h when stopped after its fetch error, expected IDLE and FETCH_ERROR", data));
      stream_setup(0, 3, 256, 0, 256);
      expect_fetch_error(0, 0, "after ENABLE set from idle");
    end else begin
      // ENABLE cleared and set again while the held read's completion is out
      refill_ring(0, 2, 256);
      stop_and_restart(0, 1);
      reg_write(stream_register(0, 'h14), 2);
      reg_read(stream_register(0, 'h04), data);
      board.register_read(stream_register(0, 'h04), data);
      if (data != 32'h4)
        fail($sformatf("stream 0 STATUS 0x%0h while its restart waits, expected FETCH_ERROR alone", data));
      wait_ns(500);
      expect_fetch_error(0, 1, "while the restart waits for the held read's completion");
      fabric.settings.hold_streams[0] = 0;
      wait_fetched(0, 2);
      expect_fetch_error(0, 0, "once the restart has started");
    end

    // The stream runs again, and so do the others
    if (round == 0)
      post_descriptors(0, 2);
    wait_fetched(0, 2);
    foreach (others[i])
      post_descriptors(others[i], 2);
    for (int f = 0; f < 2; f++) begin
      send_frame(0, 0, 710 + 10 * round + f, 2, DT_RAW8, 256);
      foreach (others[i])
        send_frame(others[i] / 4, others[i] % 4, 720 + 10 * round + 2 * f + i, 1, DT_RAW8, 256);
    end
    wait_quiet();
    expect_stream_register(0, 'h18, 2, "CONS_IDX after two frames of the run enabled again");
    check_registers(0);
  endtask

  task automatic case_error_held_read();
    int others[2] = '{4, 9};

    case_fresh_start();
    fabric.settings.nph_allotment = 1;
    fabric.settings.split_percent = 0;
    power_on_reset();
    stream_setup(0, 3, 256, 0, 256);
    foreach (others[i]) begin
      stream_setup(others[i], 3, 256, 0, 256);
      post_descriptors(others[i], 4);
    end
    foreach (others[i])
      wait_fetched(others[i], 4);
    for (int round = 0; round < 2; round++)
      error_held_round(round, others);
  endtask
