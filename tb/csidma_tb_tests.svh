// Runs of the csidma testbench, one task each

  localparam int RAW10_640_WORDS = 800;
  localparam longint unsigned RAW10_640_BYTES = 1280;

  // Traffic threads stop when the generation moves on (after a reset)
  int traffic_generation = 0;

  // Send frames of one stream as their descriptors arrive
  task automatic stream_frames(int s, int frames, int lines, int dt, int word_count, int gap, int generation);
    int port = s / 4;
    int vc = s % 4;
    int first = model.streams[s].taken;
    int waited;
    for (int f = 0; f < frames; f++) begin
      waited = 0;
      while (!model.streams[s].fetched.exists(first + f) && generation == traffic_generation) begin
        @(negedge core_clk);
        waited++;
        if (waited > 200000) begin
          fail($sformatf("stream %0d waits for descriptor %0d", s, first + f));
          return;
        end
      end
      if (generation != traffic_generation)
        return;
      send_frame(port, vc, random.range(0, 65535), lines, dt, word_count, gap);
      while (cameras[port].queue.size() > 8 && generation == traffic_generation)
        @(negedge rx_clk);
    end
  endtask

  // Post descriptors one by one as the ring frees
  task automatic stream_driver(int s, int count, int generation);
    for (int i = 0; i < count && generation == traffic_generation; i++)
      post_descriptors(s, 1, 0, 0, generation);
  endtask

  // Workload: four ports of four-lane 2.5 Gb/s RAW10, unpacked, lines
  // back to back, alternating between the virtual channels of a port
  task automatic test_workload();
    int lines = 8;
    int channels = 2;
    int overflow_events = 0;
    bit [31:0] data;
    real rate;

    // The largest allotment the block's counters hold
    void'($value$plusargs("channels=%d", channels));
    fabric.settings.ph_allotment = 255;
    fabric.settings.pd_allotment = 4095;
    fabric.settings.nph_allotment = 255;
    power_on_reset();
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < channels; vc++) begin
        stream_setup(4 * p + vc, 3, RAW10_640_BYTES, 1, lines * RAW10_640_BYTES);
        post_descriptors(4 * p + vc, 2);
      end
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < channels; vc++)
        wait_fetched(4 * p + vc, 2);

    board.clear_statistics();
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < 2; f++) begin
        // The second frame opens and closes its channels in the other order
        for (int i = 0; i < channels; i++)
          void'(send(p, f == 0 ? i : channels - 1 - i, DT_FRAME_START, random.range(0, 65535)));
        for (int l = 0; l < lines; l++)
          for (int vc = 0; vc < channels; vc++) begin
            csi_packet packet = send(p, vc, DT_RAW10, RAW10_640_WORDS, 0);
            void'($value$plusargs("stall_every=%d", packet.stall_every));
          end
        for (int i = 0; i < channels; i++)
          void'(send(p, f == 0 ? channels - 1 - i : i, DT_FRAME_END, 0, 0));
      end
    wait_quiet();

    for (int p = 0; p < PORTS; p++) begin
      reg_read(12'h02C + 16 * p, data);
      overflow_events += data[15:0];
    end
    rate = board.chunk_writes > 1 ? 8.0 * board.chunk_bytes / (board.last_chunk - board.first_chunk) : 0.0;
    $display("FIGURE overflow_events %0d", overflow_events);
    $display("FIGURE write_rate_gbps %0.2f", rate);
    if (overflow_events != 0)
      fail($sformatf("%0d receive FIFO overflows under the sustained workload", overflow_events));
    check_registers(0);
  endtask

  // Egress drain: 32 full chunks wait for posted credits, which then
  // arrive at once
  task automatic test_backlog();
    int chunks = 2 * STREAMS;
    int waited = 0;
    longint first_sop;
    longint last_eop;
    real per_write;

    fabric.settings.ph_allotment = 0;
    fabric.settings.pd_allotment = 0;
    power_on_reset();
    // Page-aligned buffers, so that every chunk is one full write
    for (int s = 0; s < STREAMS; s++) begin
      stream_setup(s, 2, 512, 0, 512);
      post_descriptors(s, 1, 512, allocate(512, 0));
    end
    for (int s = 0; s < STREAMS; s++)
      wait_fetched(s, 1);
    for (int vc = 0; vc < 4; vc++)
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, vc, DT_FRAME_START, random.range(0, 65535)));
        void'(send(p, vc, DT_RAW8, 512));
      end
    wait_cameras();
    wait_ns(2000);
    if (fabric.writes != 0)
      fail($sformatf("%0d writes left without posted credits", fabric.writes));

    // Exactly the data credits of the chunks, with none returned until the
    // status records are due, so that the records must wait for them
    fabric.full_write_sop.delete();
    fabric.full_write_eop.delete();
    fabric.settings.hold_posted = 1;
    fabric.grant(2 * chunks, 16 * chunks, 0);
    while (fabric.full_write_eop.size() < chunks) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("only %0d of %0d chunks drained", fabric.full_write_eop.size(), chunks));
        break;
      end
    end
    if (fabric.full_write_eop.size() >= chunks) begin
      first_sop = fabric.full_write_sop[0];
      last_eop = fabric.full_write_eop[chunks - 1];
      per_write = real'(last_eop - first_sop + 1) / chunks;
      $display("FIGURE egress_cycles_per_write %0.2f", per_write);
      if (per_write > 9.0)
        fail($sformatf("egress drains a full chunk every %0.2f cycles", per_write));
    end

    // Status records wait for posted-data credits, though header credits
    // are left over
    for (int vc = 0; vc < 4; vc++)
      for (int p = 0; p < PORTS; p++)
        void'(send(p, vc, DT_FRAME_END, 0));
    wait_cameras();
    wait_ns(2000);
    if (fabric.writes != chunks)
      fail($sformatf("%0d status records sent without posted-data credits", fabric.writes - chunks));
    fabric.release_posted();
    wait_quiet();
    check_registers(0);
  endtask

  task automatic test_formats();
    if (case_wanted("formats"))
      formats_mixed();

    // By name only, to keep the sign-off's run short
    if (case_name == "empty_lines") begin
      case_begin("empty_lines");
      case_empty_lines();
      case_end();
    end
  endtask

  // Line formats, lengths, strides and 4 KB splits
  task automatic formats_mixed();
    csi_packet packet;
    int odd_lengths[6] = '{301, 1, 33, 255, 257, 999};
    int wide_streams[4] = '{0, 7, 9, 13};
    longint unsigned wide_strides[2] = '{'hAAAA_AAA0, 'h5555_5560};
    int short_streams[3] = '{2, 10, 15};
    power_on_reset();

    // Port 0: stride 0x1E00 from 0x1_0000_0F00, then stride 0x1000 and
    // packed lines from 0x1_0002_0F60, both written during the first frame
    stream_setup(0, 3, 'h1E00, 1, 3 * 'h1E00);
    post_descriptors(0, 1, 3 * 'h1E00, 64'h1_0000_0F00);
    post_descriptors(0, 1, 3 * 'h1000, 64'h1_0002_0F60);

    // Port 1: 256- and 512-byte lines with no blanking
    stream_setup(4, 3, 256, 1, 8 * 256);
    stream_setup(5, 3, 512, 1, 8 * 512);
    stream_setup(6, 3, 'h1000, 1, 4 * 'h1000);
    post_descriptors(4, 1);
    post_descriptors(5, 1);
    post_descriptors(6, 1);

    // Port 2: packed lines of odd lengths, incomplete pixel groups, a
    // long packet of no pixel format, valid dropping inside bursts
    stream_setup(8, 3, 1024, 0, 8 * 1024);
    stream_setup(9, 3, 2048, 1, 8 * 2048);
    post_descriptors(8, 1);
    post_descriptors(9, 1);

    // Port 3: a line past the buffer end, frame start while open, frame
    // end with no frame open
    stream_setup(12, 3, 1024, 0, 2 * 1024);
    post_descriptors(12, 1);
    stream_setup(13, 3, 512, 1, 4 * 512);
    post_descriptors(13, 2);

    foreach (short_streams[i]) begin
      stream_setup(short_streams[i], 3, 256, 1, 2 * 256 + 128);
      post_descriptors(short_streams[i], 1);
    end

    // Ports 1 and 3: odd packed lengths on the other lane of each packer
    stream_setup(7, 3, 1024, 0, 8 * 1024);
    stream_setup(14, 3, 1024, 0, 8 * 1024);
    post_descriptors(7, 1);
    post_descriptors(14, 1);

    wait_fetched(7, 1);
    wait_fetched(14, 1);
    foreach (short_streams[i])
      wait_fetched(short_streams[i], 1);
    wait_fetched(0, 2);
    wait_fetched(4, 1);
    wait_fetched(5, 1);
    wait_fetched(6, 1);
    wait_fetched(8, 1);
    wait_fetched(9, 1);
    wait_fetched(12, 1);
    wait_fetched(13, 2);

    // Port 0
    send_frame(0, 0, 'h1234, 3, DT_RAW10, 2400);
    void'(send(0, 0, DT_FRAME_START, 'h1235, 40));
    for (int l = 0; l < 3; l++)
      void'(send(0, 0, DT_RAW10, 1200));
    void'(send(0, 0, DT_FRAME_END, 'h1235));

    // Port 1
    send_frame(1, 0, 1, 6, DT_RAW8, 128, 0);
    void'(send(1, 1, DT_FRAME_START, 2));
    void'(send(1, 1, DT_RAW10, 320));
    void'(send(1, 1, DT_RAW12, 384));
    void'(send(1, 1, DT_RAW10, 320));
    void'(send(1, 1, DT_RAW8, 256));
    void'(send(1, 1, DT_FRAME_END, 2));
    send_frame(1, 2, 3, 4, DT_RAW12, 192 * 15, 0);

    // Port 2
    void'(send(2, 0, DT_FRAME_START, 4));
    foreach (odd_lengths[i]) begin
      packet = send(2, 0, i == 5 ? DT_RAW12 : DT_RAW8, odd_lengths[i]);
      packet.stall_every = i + 1;
    end
    void'(send(2, 0, DT_LINE_START, 0));
    void'(send(2, 0, DT_LINE_END, 0));
    void'(send(2, 0, DT_FRAME_END, 4));
    void'(send(2, 1, DT_FRAME_START, 5));
    void'(send(2, 1, DT_RAW10, 803));
    void'(send(2, 1, DT_RAW12, 100));
    void'(send(2, 1, DT_RAW8, 77));
    void'(send(2, 1, 'h30, 40));
    void'(send(2, 1, DT_FRAME_END, 5));

    foreach (odd_lengths[i]) begin
      if (i == 0) begin
        void'(send(1, 3, DT_FRAME_START, 9));
        void'(send(3, 2, DT_FRAME_START, 10));
      end
      packet = send(1, 3, DT_RAW8, odd_lengths[5 - i]);
      packet.stall_every = i % 3;
      packet = send(3, 2, i % 2 ? DT_RAW12 : DT_RAW8, odd_lengths[i]);
      packet.stall_every = 2 - i % 3;
    end
    void'(send(1, 3, DT_FRAME_END, 9));
    void'(send(3, 2, DT_FRAME_END, 10));

    // Port 3
    send_frame(3, 0, 6, 3, DT_RAW8, 1024);
    void'(send(3, 1, DT_FRAME_START, 7));
    void'(send(3, 1, DT_RAW12, 192));
    void'(send(3, 1, DT_FRAME_START, 8));
    void'(send(3, 1, DT_RAW8, 256));
    void'(send(3, 1, DT_FRAME_END, 8));
    void'(send(3, 1, DT_FRAME_END, 8));

    // Ports 0, 2 and 3: unpacked RAW8 lines of 100 bytes, 200 in memory,
    // whose third line fits the buffer's last 128 bytes only by its count
    foreach (short_streams[i])
      send_frame(short_streams[i] / 4, short_streams[i] % 4, 'h40 + i, 3, DT_RAW8, 100);

    // Stride and UNPACK change during stream 0's first frame
    while (cameras[0].sent < 2)
      @(negedge core_clk);
    reg_write(stream_register(0, 'h1C), 'h1000);
    reg_write(stream_register(0, 'h00), 32'h1);
    wait_quiet();

    // Two strides that set every stride bit between them, each for a frame
    // of two lines on a stream of each port
    foreach (wide_strides[i]) begin
      foreach (wide_streams[p]) begin
        reg_write(stream_register(wide_streams[p], 'h1C), wide_strides[i]);
        post_descriptors(wide_streams[p], 1, wide_strides[i] + 'h100);
      end
      foreach (wide_streams[p])
        wait_fetched(wide_streams[p], 1);
      foreach (wide_streams[p])
        send_frame(p, wide_streams[p] % 4, 'h900 + 4 * i + p, 2, DT_RAW8, 64);
      wait_quiet();
    end
    check_registers(0);
  endtask

  // Header ECC and payload CRC errors
  task automatic case_errors_mixed();
    csi_packet packet;
    int lanes[8] = '{0, 1, 2, 3, 4, 5, 6, 7};

    // The smallest allotment that lets a full chunk and a read start
    fabric.settings.ph_allotment = 1;
    fabric.settings.pd_allotment = 16;
    fabric.settings.nph_allotment = 1;
    power_on_reset();
    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 64, 0, 32 * 64);
      stream_setup(4 * p + 1, 3, 256, 0, 8 * 256);
      post_descriptors(4 * p, 3);
      post_descriptors(4 * p + 1, 1);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_fetched(4 * p, 3);
      wait_fetched(4 * p + 1, 1);
    end

    for (int p = 0; p < PORTS; p++) begin
      // Every header bit flipped once, on frame start, lines and frame end
      for (int b = 0; b < 30; b++) begin
        int bit_index = (b + 7 * p) % 30;
        int dt = b == 0 ? DT_FRAME_START : b == 29 ? DT_FRAME_END : bit_index % 2 ? DT_RAW12 : DT_RAW8;
        packet = send(p, 0, dt, is_long(dt) ? 16 + b : 100 + p);
        packet.header_error = 1;
        packet.flip_bits[0] = bit_index;
        packet.crc_error = is_long(dt) && b % 7 == 3;
      end

      // Double-bit errors: a line, a short packet and the frame end are
      // dropped, and the frame is closed by the next frame start
      void'(send(p, 1, DT_FRAME_START, 300 + p));
      void'(send(p, 0, DT_FRAME_START, 200 + p));
      void'(send(p, 0, DT_RAW8, 40));
      packet = send(p, 0, DT_RAW8, 44);
      packet.header_error = 2;
      packet.flip_bits[0] = lanes[p];
      packet.flip_bits[1] = 24 + p;
      void'(send(p, 0, DT_RAW8, 48));
      packet = send(p, 0, DT_RAW8, 52);
      packet.crc_error = 1;
      packet = send(p, 0, DT_LINE_START, 0);
      packet.header_error = 2;
      packet.flip_bits[0] = 8 + p;
      packet.flip_bits[1] = 20 - p;
      void'(send(p, 0, DT_RAW8, 56));
      packet = send(p, 0, DT_FRAME_END, 200 + p);
      packet.header_error = 2;
      packet.flip_bits[0] = 25;
      packet.flip_bits[1] = 3 + p;
      void'(send(p, 0, DT_FRAME_START, 210 + p));
      void'(send(p, 0, DT_RAW8, 60));
      void'(send(p, 0, DT_FRAME_END, 210 + p));
      void'(send(p, 1, DT_RAW8, 256));
      void'(send(p, 1, DT_FRAME_END, 300 + p));

      // A frame start lost to a double-bit error leaves no frame open
      packet = send(p, 0, DT_FRAME_START, 220 + p);
      packet.header_error = 2;
      packet.flip_bits[0] = 1;
      packet.flip_bits[1] = 29 - p;
      void'(send(p, 0, DT_FRAME_END, 220 + p));

      // Every header bit flipped from 0 and from 1: line starts and ends of
      // all channels, and long packets of a stream that is not enabled
      for (int b = 0; b < 30; b++) begin
        packet = send(p, b % 4, DT_LINE_START, 0, 2);
        packet.header_error = 1;
        packet.flip_bits[0] = b;
        packet = send(p, 3 - b % 4, DT_LINE_END, 'hFFFF, 2);
        packet.header_error = 1;
        packet.flip_bits[0] = b;
        packet = send(p, 2, DT_RAW12, 3, 2);
        packet.header_error = 1;
        packet.flip_bits[0] = b;
        packet = send(p, 2, 'h30, 4, 2);
        packet.header_error = 1;
        packet.flip_bits[0] = b;
      end
    end

    wait_quiet();
    check_registers(0);
  endtask

  // Length errors behind other requests, on every port in step. Each frame
  // of channel 2 has four unpacked RAW10 lines, one of 159 bytes whose last
  // pixel group lacks a byte. After its lines every channel closes its frame
  // and opens the next at the packet spacing, faster than the port's lane
  // serves them, and channel 1's new frame takes an empty RAW10 line, which
  // is dropped with LENGTH, so that its request waits in the port's queue
  // behind theirs. Channel 3 opens a frame that the next frame start closes
  // with NO_END while its frame end's close still waits for its answer. In
  // the later rounds channel 3 also sends two short lines, then one, just
  // ahead of its frame end, whose placement reads meet the lane's answers
  // still waiting for the answer bus. Every record of channels 1 and 2 with
  // a length error must carry LENGTH.
  task automatic case_errors_length();
    int frames = 12;
    int short_lines[3] = '{0, 2, 1};
    int lines = 4;
    int order[4] = '{2, 0, 1, 3};

    case_fresh_start();
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 4, 256, 1, (s % 4 == 2 ? lines : 1) * 256);
      post_descriptors(s, s % 4 == 3 ? 9 : 5);
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, s % 4 == 3 ? 8 : 5);

    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_START, 100 * vc));
    wait_cameras();
    // Descriptors of the first four rounds are posted ahead, later ones a
    // round at a time, since the engine fetches at most eight ahead. They
    // are posted and awaited with no failure of their own, so that a port
    // that stops shows as the records it owes.
    for (int f = 0; f < frames; f++) begin
      if (f >= 4) begin
        for (int s = 0; s < 16; s++)
          if (posted[s] - model.streams[s].cons_idx + 2 <= ring_entries(s))
            post_descriptors(s, s % 4 == 3 ? 2 : 1);
        for (int s = 0; s < 16; s++)
          for (int waited = 0; waited < 4000 && model.streams[s].fetched.size() < (s % 4 == 3 ? 2 : 1); waited++)
            @(negedge core_clk);
      end
      foreach (cameras[p])
        cameras[p].paused = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < lines; i++)
          void'(send(p, 2, DT_RAW10, i == f % 4 ? 159 : 160));
        foreach (order[k]) begin
          if (order[k] == 3)
            for (int l = 0; l < short_lines[f / 4]; l++)
              void'(send(p, 3, DT_RAW8, 4, 1));
          void'(send(p, order[k], DT_FRAME_END, 100 * order[k] + f, 1));
        end
        void'(send(p, 3, DT_FRAME_START, 350 + f, 1));
        for (int k = 3; k >= 0; k--)
          void'(send(p, order[k], DT_FRAME_START, 100 * order[k] + f + 1, 1));
        void'(send(p, 1, DT_RAW10, 0, 1));
      end
      cameras_start_together();
      wait_cameras();
    end
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_END, 100 * vc + frames));

    wait_quiet();
    check_registers(0);
  endtask

  task automatic test_errors();
    if (case_wanted("errors_mixed")) begin
      case_begin("errors_mixed");
      case_errors_mixed();
      case_end();
    end
    if (case_wanted("errors_length")) begin
      case_begin("errors_length");
      case_errors_length();
      case_end();
    end
    // By name only, to keep the sign-off's run short
    if (case_name == "ecc_gap") begin
      case_begin("ecc_gap");
      case_ecc_gap();
      case_end();
    end
    if (case_name == "sop_cut") begin
      case_begin("sop_cut");
      case_sop_cut();
      case_end();
    end
    if (case_name == "overrun_flags") begin
      case_begin("overrun_flags");
      case_overrun_flags();
      case_end();
    end
  endtask

  // Split and out-of-order completions, credit starvation, ring wrap,
  // completions with an unknown tag and a failed fetch
  task automatic case_completions_mixed();
    int frames = 5;
    int waited;
    int reads_before;
    fabric.settings.ph_allotment = 4;
    fabric.settings.pd_allotment = 48;
    fabric.settings.nph_allotment = 2;
    fabric.settings.posted_return_min = 20;
    fabric.settings.posted_return_max = 80;
    fabric.settings.nph_return_min = 40;
    fabric.settings.nph_return_max = 160;
    fabric.settings.latency_min = 10;
    fabric.settings.latency_max = 400;
    fabric.settings.split_percent = 60;
    fabric.settings.gap_percent = 20;
    power_on_reset();

    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 2; vc++)
        stream_setup(4 * p + vc, p == 3 ? 0 : 2, 256, 0, 2 * 256);
    fork
      for (int p = 0; p < PORTS; p++)
        for (int vc = 0; vc < 2; vc++) begin
          automatic int s = 4 * p + vc;
          fork
            stream_driver(s, frames, traffic_generation);
            stream_frames(s, frames, 2, DT_RAW8, 256, -1, traffic_generation);
          join_none
        end
    join
    wait_ns(1000);
    for (int s = 0; s < 8; s++)
      while (model.streams[s % 2 + 4 * (s / 2)].taken < frames)
        @(negedge core_clk);
    wait_quiet(100000);
    if (fabric.peak_outstanding < 2)
      fail($sformatf("at most %0d reads were outstanding at once", fabric.peak_outstanding));
    check_registers(0);

    // Completions for tags that are not outstanding, with nothing left to fetch
    fabric.settings.bad_tags = 2;
    wait_ns(200);
    check_registers(0);

    // A stray completion for the tag of a read that still waits for a
    // non-posted credit is bad, and the read is answered later as usual.
    // The two credits let two reads leave, so the third waits at egress
    // while the sweep passes its tag.
    fabric.settings.hold_nph = 1;
    reads_before = fabric.read_requests;
    for (int i = 0; i < 3; i++) begin
      post_descriptors(0, 1);
      wait_ns(300);
    end
    if (fabric.read_requests - reads_before != 2)
      fail($sformatf("bench: %0d of three reads left egress with two non-posted credits",
                     fabric.read_requests - reads_before));
    fabric.settings.bad_tag_sweep = 1;
    fabric.settings.bad_tags = 32;
    wait_ns(300);
    fabric.settings.bad_tag_sweep = 0;

    // Count the strays before the held read leaves. A stray taken as the
    // read's data is made up later, when the read's own completion is
    // counted as bad in its place.
    reg_check(12'h018);
    fabric.release_nph();
    wait_fetched(0, 3);

    // One frame for each of the three descriptors, so that a descriptor
    // filled from a stray is used
    for (int f = 0; f < 3; f++)
      send_frame(0, 0, 500 + 10 * f, 2, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);

    // An error status in the middle of a split read stops the ring: the
    // descriptors before it are forgotten too, and the next frame is dropped
    fabric.settings.split_percent = 0;
    fabric.settings.error_stream = 1;
    fabric.settings.error_in_middle = 1;
    post_descriptors(1, 3);
    wait_ns(3000);
    if (!model.streams[1].fetch_error)
      fail("the failed completion of stream 1 was not sent");
    post_descriptors(1, 1);
    wait_ns(2000);
    send_frame(0, 1, 502, 1, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);

    // Cleared and set again, the stream runs a new ring
    stream_stop(1);
    stream_setup(1, 2, 256, 0, 2 * 256);
    post_descriptors(1, 1);
    wait_fetched(1, 1);
    send_frame(0, 1, 501, 2, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);

    // Twenty-eight reads outstanding at once, two for each of fourteen
    // streams, then answered in pieces, in any order and with idle cycles
    // inside the completions. Every tag must retire, or its stream never
    // reaches IDLE when it is stopped.
    fabric.settings.split_percent = 100;
    fabric.settings.beat_gap_percent = 30;
    fabric.settings.nph_return_min = 2;
    fabric.settings.nph_return_max = 12;
    fabric.settings.hold_streams = 16'hFFFF;
    for (int s = 0; s < 14; s++) begin
      if (model.streams[s].enable)
        stream_stop(s);
      stream_setup(s, 4, 256, 0, 2 * 256);
      post_descriptors(s, 8);
    end
    waited = 0;
    while (fabric.outstanding() < 28) begin
      @(negedge core_clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("bench: only %0d of 28 reads outstanding", fabric.outstanding()));
        break;
      end
    end
    fabric.settings.hold_streams = 0;
    for (int s = 0; s < 14; s++)
      wait_fetched(s, 8);
    for (int s = 0; s < 14; s++)
      send_frame(s / 4, s % 4, 600 + s, 1, DT_RAW8, 256);
    wait_quiet();
    for (int s = 0; s < 14; s++)
      stream_stop(s);
    check_registers(0);
  endtask

  // Traffic on eight streams with descriptors posted as the rings free
  task automatic start_traffic(int frames, int lines, int word_count);
    traffic_generation++;
    foreach (cameras[p]) begin
      cameras[p].flush();
      cameras[p].paused = 0;
    end
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 2; vc++) begin
        automatic int s = 4 * p + vc;
        fork
          stream_driver(s, frames, traffic_generation);
          stream_frames(s, frames, lines, DT_RAW8, word_count, -1, traffic_generation);
        join_none
      end
  endtask

  // Disable a stream and wait for STATUS.IDLE
  task automatic stream_stop(int s);
    bit [31:0] data;
    int waited = 0;
    reg_write(stream_register(s, 'h00), 0);
    do begin
      reg_read(stream_register(s, 'h04), data);
      waited++;
    end while (!data[0] && waited < 1000);
    if (!data[0])
      fail($sformatf("stream %0d never reports IDLE after ENABLE is cleared", s));
  endtask

  task automatic setup_traffic_streams(int word_count);
    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 2; vc++) begin
        if (model.streams[4 * p + vc].enable)
          stream_stop(4 * p + vc);
        stream_setup(4 * p + vc, 2, word_count, 0, 4 * word_count);
      end
  endtask

  // Wait for the cameras to finish the packet on the wire, then pause them
  task automatic cameras_settle();
    int waited = 0;
    foreach (cameras[p])
      cameras[p].flush();
    while (!(cameras[0].idle() && cameras[1].idle() && cameras[2].idle() && cameras[3].idle())) begin
      @(negedge rx_clk);
      waited++;
      if (waited > 10000)
        break;
    end
  endtask

  task automatic after_core_reset(string which = "core");
    first_access(12'h000, which);
    traffic_generation++;
    cameras_settle();
    check_registers();
  endtask

  // core_rst_n alone in mid-traffic
  task automatic case_reset_traffic();
    int waited = 0;
    bit [31:0] data;
    csi_packet cut_lines[PORTS];

    fabric.settings.latency_min = 150;
    fabric.settings.latency_max = 600;
    power_on_reset();

    // Every counter of every port and stream away from zero, for the reset
    // to clear
    for (int s = 0; s < STREAMS; s++)
      stream_setup(s, 1, 256, 0, 256);
    for (int p = 0; p < PORTS; p++) begin
      csi_packet packet;
      for (int vc = 0; vc < 4; vc++)
        send_frame(p, vc, vc, 1, DT_RAW8, 64);
      packet = send(p, 0, DT_LINE_START, 0);
      packet.header_error = 1;
      packet.flip_bits[0] = 5 + p;
      packet = send(p, 1, DT_LINE_END, 0);
      packet.header_error = 2;
      packet.flip_bits[0] = 2;
      packet.flip_bits[1] = 9 + p;
      packet = send(p, 2, DT_RAW8, 32);
      packet.crc_error = 1;
    end
    wait_quiet();
    check_registers(0);

    // With reads outstanding and a write half sent
    setup_traffic_streams(512);
    start_traffic(6, 3, 512);
    while (!(fabric.outstanding() > 0 && fabric.write_in_progress() && fabric.beats_expected == 8)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100000) begin
        fail("bench: never saw reads outstanding with a write half sent");
        break;
      end
    end
    note($sformatf("core_rst_n falls with %0d reads outstanding and a write at data beat %0d of %0d",
                   fabric.outstanding(), fabric.beats_seen, fabric.beats_expected));
    #(0.3);
    core_reset_pulse(64.0);
    after_core_reset();
    if (fabric.dropped_writes == 0)
      note("the write in progress at core_rst_n was completed before the link went down");

    // A completion of a read from before the link went down, for a tag not
    // in use again, is counted as bad
    if (fabric.tags_at_link_down.size() == 0)
      fail("bench: no read was outstanding when the link went down");
    else
      fabric.settings.bad_tag = fabric.tags_at_link_down[0];
    fabric.settings.bad_tags = 1;
    wait_ns(100);
    fabric.settings.bad_tag = -1;
    reg_check(12'h018);

    setup_traffic_streams(512);
    start_traffic(3, 2, 512);
    wait_ns(4000);

    // With axil_rvalid stalled
    axil_rready_delay = 1000;
    fork
      begin
        reg_read(12'h000, data);
      end
      begin
        while (!axil_rvalid)
          @(negedge core_clk);
        repeat (3)
          @(negedge core_clk);
        core_reset_pulse(64.0);
      end
    join
    after_core_reset();

    // With axil_bvalid stalled
    setup_traffic_streams(512);
    axil_bready_delay = 1000;
    fork
      begin
        reg_write(12'h014, 32'h0000_0003);
      end
      begin
        while (!axil_bvalid)
          @(negedge core_clk);
        repeat (5)
          @(negedge core_clk);
        #(0.6);
        core_reset_pulse(64.0);
      end
    join
    after_core_reset();

    // A line with a payload CRC error on every port, cut by core_rst_n. Its
    // rest is dropped after the reset, so the error is never counted.
    foreach (cameras[p]) begin
      cut_lines[p] = send(p, 3, DT_RAW8, 1024, 2);
      cut_lines[p].crc_error = 1;
      cameras[p].paused = 0;
    end
    waited = 0;
    while (!(cameras[0].current == cut_lines[0] && cameras[0].word_index >= 40
             && cameras[1].current == cut_lines[1] && cameras[1].word_index >= 40
             && cameras[2].current == cut_lines[2] && cameras[2].word_index >= 40
             && cameras[3].current == cut_lines[3] && cameras[3].word_index >= 40)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: the CRC error lines never started");
        break;
      end
    end
    core_reset_pulse(64.0);
    after_core_reset();

    // Recovery after the last reset
    setup_traffic_streams(512);
    start_traffic(3, 2, 512);
    for (int s = 0; s < 8; s++)
      while (model.streams[s % 2 + 4 * (s / 2)].taken < 3)
        @(negedge core_clk);
    wait_quiet(60000);
    check_registers(0);
  endtask

  // rx_rst_n alone in mid-line, at several offsets from the rx_clk edge
  // that wrote a word into the receive FIFO
  task automatic case_rx_offsets();
    int offsets = 6;
    int sent_base;
    int waited;
    bit [31:0] data;
    realtime accepted;
    int edges;

    power_on_reset();
    for (int p = 0; p < PORTS; p++)
      stream_setup(4 * p, 3, 1024, 0, 4 * 1024);

    for (int k = 0; k < offsets; k++) begin
      for (int p = 0; p < PORTS; p++) begin
        post_descriptors(4 * p, 2);
        wait_fetched(4 * p, 2);
      end
      sent_base = cameras[0].sent;
      for (int p = 0; p < PORTS; p++) begin
        void'(send(p, 0, DT_FRAME_START, 16 * k + p));
        for (int l = 0; l < 3; l++)
          void'(send(p, 0, DT_RAW8, 1024 - 4 * p, 3 * p));
        void'(send(p, 0, DT_FRAME_END, 16 * k + p));
      end

      // Port 0 in the middle of its second line
      waited = 0;
      while (!(cameras[0].current != null && cameras[0].current.dt == DT_RAW8 && cameras[0].sent >= sent_base + 2
               && cameras[0].word_index >= 40 + 17 * k)) begin
        @(posedge rx_clk);
        waited++;
        if (waited > 20000) begin
          fail("bench: port 0 never reached the reset point");
          break;
        end
      end
      #(0.2 + 0.55 * k);
      rx_reset_begin();
      #(64.0);
      rx_rst_n = 1;
      fork
        begin
          axil_read_timed(12'h020, 0, data, accepted, edges);
          board.register_read(12'h020, data);
        end
        cameras_resume_after_rx_reset();
      join
      for (int p = 0; p < PORTS; p++)
        send_frame(p, 0, 16 * k + 8 + p, 1, DT_RAW8, 512, 0);
      wait_quiet();
    end
    check_registers(0);

    // Test mode, in which each reset pin reaches the logic directly. The
    // registers cannot be written there, so the descriptors come first.
    for (int p = 0; p < PORTS; p++) begin
      post_descriptors(4 * p, 3);
      wait_fetched(4 * p, 3);
    end
    set_test_mode(1);

    // rx_rst_n in the middle of a line, then a frame that must be received
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, 0, DT_FRAME_START, 200 + p));
      void'(send(p, 0, DT_RAW8, 1024 - 4 * p, 3 * p));
      void'(send(p, 0, DT_FRAME_END, 200 + p));
    end
    waited = 0;
    while (!(cameras[0].current != null && cameras[0].current.dt == DT_RAW8 && cameras[0].word_index >= 40)) begin
      @(posedge rx_clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: port 0 never reached the reset point in test mode");
        break;
      end
    end
    #(0.7);
    rx_reset_begin();
    #(64.0);
    rx_rst_n = 1;
    cameras_resume_after_rx_reset();
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 210 + p, 1, DT_RAW8, 512, 0);
    wait_quiet();

    // core_rst_n in the middle of a frame; the outputs fall at the first edge
    sent_base = cameras[0].sent;
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 220 + p, 2, DT_RAW8, 1024, 0);
    waited = 0;
    while (!(cameras[0].sent >= sent_base + 2 && cameras[0].current != null && cameras[0].word_index >= 100)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: port 0 never reached the core reset point in test mode");
        break;
      end
    end
    #(0.1);
    core_reset_pulse(64.0);
    leave_test_mode();
    drive_point();
    after_core_reset("test");
  endtask

  // Both resets together and each alone, at their minimum lengths, from
  // whatever state the block starts in
  task automatic test_resets_random();
    int kind;
    realtime low = 64.0;
    bit [31:0] data;
    realtime accepted;
    int edges;

    #(20.0 + random.range(0, 180));
    model.core_reset_asserted();
    core_rst_n = 0;
    rx_rst_n = 0;
    fork
      begin
        repeat (6)
          @(posedge core_clk);
        fabric.active = 1;
        reset_applied = 1;
      end
    join_none
    #(low);
    core_rst_n = 1;
    rx_rst_n = 1;
    model.core_reset_released();
    first_access(12'h000, "core");
    check_registers();

    for (int round = 0; round < 4; round++) begin
      setup_traffic_streams(256);
      start_traffic(3, 2, 256);
      wait_ns(random.range(300, 2500));
      kind = round == 0 ? 2 : random.range(0, 2);
      note($sformatf("reset round %0d: %s", round, kind == 0 ? "core_rst_n" : kind == 1 ? "rx_rst_n" : "both"));
      @(posedge rx_clk);
      #(0.2 + random.range(0, 9) * 0.3);
      if (kind == 1) begin
        rx_reset_begin();
        #(low);
        rx_rst_n = 1;
        fork
          begin
            axil_read_timed(12'h000, 0, data, accepted, edges);
            board.register_read(12'h000, data);
          end
          cameras_resume_after_rx_reset();
        join
        traffic_generation++;
        wait_quiet(60000);
      end else begin
        if (kind == 2)
          rx_reset_begin();
        axil_abort = 1;
        foreach (cameras[p])
          cameras[p].paused = 1;
        model.core_reset_asserted();
        core_rst_n = 0;
        #(low);
        core_rst_n = 1;
        rx_rst_n = 1;
        model.core_reset_released();
        axil_abort = 0;
        after_core_reset();
      end
    end

    setup_traffic_streams(256);
    start_traffic(2, 2, 256);
    for (int s = 0; s < 8; s++)
      while (model.streams[s % 2 + 4 * (s / 2)].taken < 2)
        @(negedge core_clk);
    wait_quiet(60000);
    check_registers(0);
  endtask

  // Receive FIFO overflow while posted credits are held, and recovery
  task automatic case_overflow_rounds();
    int lines = 10;
    int rounds = 8;
    int sent_base[PORTS];
    power_on_reset();
    for (int p = 0; p < PORTS; p++)
      stream_setup(4 * p, 3, RAW10_640_BYTES, 1, lines * RAW10_640_BYTES);

    // The FIFOs fill in the middle of a line. Each round puts a different
    // number of ignored short packets ahead of the frame, so that the read
    // pointers stop at other positions and a full check gone wrong shows as
    // a word overwritten before it was read.
    for (int round = 0; round < rounds; round++) begin
      for (int p = 0; p < PORTS; p++)
        post_descriptors(4 * p, 1);
      for (int p = 0; p < PORTS; p++)
        wait_fetched(4 * p, 1);

      // Later rounds are shorter, as they only need the lines around the hold
      if (round == 1)
        lines = 5;
      for (int p = 0; p < PORTS; p++) begin
        sent_base[p] = cameras[p].sent;
        for (int i = 0; i < round % 4; i++)
          void'(send(p, i % 4, DT_LINE_START, 0));
        void'(send(p, 0, DT_FRAME_START, 40 + 8 * round + p));
        for (int l = 0; l < lines; l++)
          void'(send(p, 0, DT_RAW10, RAW10_640_WORDS, 0));
        void'(send(p, 0, DT_FRAME_END, 40 + 8 * round + p, 600));
      end

      while (!(cameras[0].sent >= sent_base[0] + 3 + round % 4 && cameras[3].sent >= sent_base[3] + 3 + round % 4))
        @(negedge core_clk);
      fabric.settings.hold_posted = 1;
      model.loosen_open_frames();
      for (int p = 0; p < PORTS; p++)
        model.overflow_expected(p, lines);
      wait_ns(3000 + 100 * round);
      fabric.release_posted();
      wait_quiet();
    end

    // Recovery: the next frame is written exactly
    for (int p = 0; p < PORTS; p++)
      post_descriptors(4 * p, 1);
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 1);
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 50 + p, 4, DT_RAW10, RAW10_640_WORDS);
    wait_quiet();
    check_registers(0);
  endtask

  // Every register, reset values, byte strobes, W1C and the interrupt
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] pattern;
    bit [31:0] old_enable;
    realtime write_time;
    realtime read_time;
    int edges;
    csi_packet packet;
    bit [11:0] read_write [] = '{'h08, 'h0C, 'h10, 'h14, 'h1C, 'h20, 'h24};
    bit [11:0] read_only [] = '{'h04, 'h18, 'h28, 'h2C, 'h30};

    power_on_reset();
    check_registers();
    for (int a = 'h500; a < 'h1000; a += 'h13C)
      reg_check(a & 12'hFFC);
    for (int a = 'h060; a < 'h100; a += 'h14)
      reg_check(a);
    reg_check(12'h008);
    reg_check(12'h00C);
    reg_check(12'h01C);
    for (int s = 0; s < STREAMS; s++)
      reg_check(stream_register(s, 'h34 + 4 * (s % 3)));

    // Read-write registers with patterns and byte strobes
    for (int s = 0; s < STREAMS; s++) begin
      foreach (read_write[i]) begin
        pattern = random.next();
        reg_write(stream_register(s, read_write[i]), 32'hFFFF_FFFF);
        reg_check(stream_register(s, read_write[i]));
        reg_write(stream_register(s, read_write[i]), pattern, 4'(random.range(0, 15)));
        reg_check(stream_register(s, read_write[i]));
      end
      reg_write(stream_register(s, 'h00), 32'h0000_0002, 4'h1);
      reg_check(stream_register(s, 'h00));
      reg_write(stream_register(s, 'h00), 32'hFFFF_FFFC, 4'hE);
      reg_check(stream_register(s, 'h00));
      foreach (read_only[i]) begin
        reg_write(stream_register(s, read_only[i]), 32'hFFFF_FFFF);
        reg_check(stream_register(s, read_only[i]));
      end
    end
    for (int a = 0; a < 'h60; a += 4) begin
      if (a == 'h10 || a == 'h14)
        continue;
      reg_write(a, 32'hFFFF_FFFF);
      reg_check(a);
    end
    reg_write(12'h014, 32'hA5A5_A5A5, 4'h5);
    reg_check(12'h014);
    reg_write(12'h7F0, 32'hFFFF_FFFF);
    reg_check(12'h7F0);

    // A read and a write accepted at the same edge: the write goes first
    old_enable = model.irq_enable;
    fork
      axil_write_timed(12'h014, 32'h0003_C3C3, 4'hF, 0, write_time);
      axil_read_timed(12'h014, 0, data, read_time, edges);
    join
    if (read_time == write_time && data != 32'h0003_C3C3)
      fail($sformatf("read at the edge of a write to IRQ_ENABLE returns 0x%08h", data));
    if (read_time < write_time && data != old_enable)
      fail($sformatf("read before a write to IRQ_ENABLE returns 0x%08h", data));
    if (read_time > write_time && data != 32'h0003_C3C3)
      fail($sformatf("read after a write to IRQ_ENABLE returns 0x%08h", data));
    reg_write(12'h014, 0);
    check_irq();

    // Events from every stream and port, back to back
    for (int s = 0; s < STREAMS; s++) begin
      reg_write(stream_register(s, 'h00), 0);
      stream_setup(s, 1, 128, 0, 128);
      post_descriptors(s, 1);
    end
    for (int s = 0; s < STREAMS; s++)
      wait_fetched(s, 1);
    for (int p = 0; p < PORTS; p++) begin
      for (int vc = 0; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_START, vc));
      for (int vc = 0; vc < 4; vc++) begin
        packet = send(p, vc, DT_RAW8, 96);
        packet.crc_error = vc < 3;
      end
      for (int vc = 0; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_END, vc));
      for (int i = 0; i < 7; i++) begin
        packet = send(p, i % 4, DT_LINE_START, 0);
        packet.header_error = 1;
        packet.flip_bits[0] = 3 * i + p;
      end
    end
    wait_quiet();
    check_registers(0);
    check_irq();

    // Interrupt enables and W1C clears
    reg_write(12'h014, 32'h0000_0020);
    repeat (3)
      check_irq();
    reg_write(12'h010, 32'h0000_0010);
    reg_check(12'h010);
    check_irq();
    reg_write(12'h010, 32'h0000_0020);
    reg_check(12'h010);
    repeat (2)
      check_irq();
    reg_write(12'h014, 32'h000F_0000);
    repeat (2)
      check_irq();
    reg_write(12'h010, 32'h0003_0000, 4'h4);
    reg_check(12'h010);
    check_irq();
    reg_write(12'h010, 32'h000F_FFFF);
    reg_check(12'h010);
    repeat (2)
      check_irq();
    reg_write(12'h014, 32'h000F_FFFF);
    check_irq();

    // A new event sets its bit again while enabled
    post_descriptors(7, 1);
    wait_fetched(7, 1);
    send_frame(1, 3, 99, 1, DT_RAW8, 64);
    wait_quiet();
    repeat (2)
      check_irq();
    check_registers();
  endtask

  // A stream without descriptors drops its frames at full rate, while
  // the other streams of its port go on
  task automatic test_no_descriptor();
    int lines = 6;
    power_on_reset();
    for (int vc = 0; vc < 3; vc++)
      stream_setup(vc, 3, RAW10_640_BYTES, 1, lines * RAW10_640_BYTES);
    post_descriptors(0, 2);
    post_descriptors(2, 2);
    for (int p = 1; p < PORTS; p++) begin
      stream_setup(4 * p, 3, RAW10_640_BYTES, 1, lines * RAW10_640_BYTES);
      post_descriptors(4 * p, 2);
    end
    wait_fetched(0, 2);
    wait_fetched(2, 2);
    for (int p = 1; p < PORTS; p++)
      wait_fetched(4 * p, 2);

    for (int f = 0; f < 2; f++) begin
      for (int vc = 0; vc < 3; vc++)
        void'(send(0, vc, DT_FRAME_START, 10 * f + vc));
      for (int l = 0; l < lines; l++)
        for (int vc = 0; vc < 3; vc++)
          void'(send(0, vc, DT_RAW10, RAW10_640_WORDS));
      for (int vc = 0; vc < 3; vc++)
        void'(send(0, vc, DT_FRAME_END, 10 * f + vc));
      for (int p = 1; p < PORTS; p++)
        send_frame(p, 0, 10 * f + p, lines + 3, DT_RAW10, RAW10_640_WORDS, 0);
    end
    wait_quiet();
    check_registers(0);

    // The stream starts again at its next frame start, while a stream
    // that was never enabled drops its frame without counting it
    post_descriptors(1, 1);
    wait_fetched(1, 1);
    send_frame(0, 1, 77, 2, DT_RAW10, RAW10_640_WORDS, 0);
    send_frame(0, 0, 78, 2, DT_RAW10, RAW10_640_WORDS, 0);
    send_frame(3, 2, 79, 1, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);
  endtask

  // Stop and restart a stream with descriptor reads outstanding
  task automatic case_stop_idle();
    bit [31:0] data;
    int waited = 0;
    csi_packet packet;
    longint unsigned old_ring;

    // One non-posted credit, so that a read can be made to wait at egress
    fabric.settings.nph_allotment = 1;
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 6 * 1024);
    stream_setup(1, 3, 1024, 0, 6 * 1024);
    post_descriptors(0, 2);
    post_descriptors(1, 4);
    wait_fetched(0, 2);
    wait_fetched(1, 4);

    // Stream 1 keeps running throughout
    void'(send(0, 1, DT_FRAME_START, 1));
    void'(send(0, 0, DT_FRAME_START, 2));
    for (int l = 0; l < 2; l++) begin
      void'(send(0, 0, DT_RAW8, 1024));
      void'(send(0, 1, DT_RAW8, 1024));
    end
    wait_cameras();
    wait_ns(1500);

    // Reads of stream 0 held at the fabric, then ENABLE cleared between lines
    fabric.settings.hold_streams[0] = 1;
    post_descriptors(0, 4);
    while (fabric.outstanding() == 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: stream 0 issued no read to hold");
        break;
      end
    end
    old_ring = ring_at[0];
    reg_write(stream_register(0, 'h00), 0);
    for (int l = 0; l < 2; l++) begin
      void'(send(0, 0, DT_RAW8, 1024));
      void'(send(0, 1, DT_RAW8, 1024));
    end
    void'(send(0, 0, DT_FRAME_END, 2));
    wait_cameras();
    wait_ns(2000);
    for (int i = 0; i < 4; i++) begin
      reg_read(stream_register(0, 'h04), data);
      if (data[0])
        fail("STATUS.IDLE set while the stream's descriptor reads are outstanding");
    end
    fabric.settings.hold_streams[0] = 0;
    waited = 0;
    do begin
      reg_read(stream_register(0, 'h04), data);
      waited++;
    end while (!data[0] && waited < 400);
    if (!data[0])
      fail("STATUS.IDLE never set after the stop");
    reg_check(stream_register(0, 'h04));

    // A new ring; the old one must see no more reads and its buffers no writes
    stream_setup(0, 2, 1024, 0, 4 * 1024);
    if (ring_at[0] == old_ring)
      fail("bench: the new ring reuses the old one");
    wait_ns(50);
    post_descriptors(0, 2);
    wait_fetched(0, 2);
    send_frame(0, 0, 3, 3, DT_RAW8, 1024);
    void'(send(0, 1, DT_RAW8, 1024));

    // Stop in the middle of a line: the line is completed first
    void'(send(0, 0, DT_FRAME_START, 4));
    packet = send(0, 0, DT_RAW8, 4096);
    while (!(cameras[0].current == packet && cameras[0].word_index > 300))
      @(negedge core_clk);
    reg_write(stream_register(0, 'h00), 0);
    void'(send(0, 0, DT_RAW8, 512));
    void'(send(0, 0, DT_FRAME_END, 4));
    void'(send(0, 1, DT_FRAME_END, 1));
    wait_quiet();
    waited = 0;
    do begin
      reg_read(stream_register(0, 'h04), data);
      waited++;
    end while (!data[0] && waited < 400);
    check_registers(0);

    // ENABLE set again while the stop still waits for its reads: the late
    // data must not reach the new run, which starts again from index zero
    stream_setup(0, 2, 2048, 0, 2 * 2048);
    post_descriptors(0, 2);
    wait_fetched(0, 2);
    void'(send(0, 0, DT_FRAME_START, 5));
    void'(send(0, 0, DT_RAW8, 1024));
    wait_cameras();
    wait_ns(1000);
    fabric.settings.hold_streams[0] = 1;
    post_descriptors(0, 2);
    waited = 0;
    while (fabric.outstanding() == 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    reg_write(stream_register(0, 'h00), 0);
    waited = 0;
    while (model.streams[0].closing.size() != 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    reg_write(stream_register(0, 'h14), 0);
    reg_write(stream_register(0, 'h00), 1);
    posted[0] = 0;
    post_descriptors(0, 2);
    wait_ns(500);
    fabric.settings.hold_streams[0] = 0;
    wait_fetched(0, 2);
    send_frame(0, 0, 6, 2, DT_RAW8, 1024);
    wait_quiet();
    check_registers(0);

    // Stopped at a random moment while its reads come back
    post_descriptors(0, 2);
    wait_ns(random.range(0, 120));
    stream_stop(0);
    stream_setup(0, 2, 1024, 0, 1024);
    post_descriptors(0, 1);
    wait_fetched(0, 1);
    send_frame(0, 0, 7, 1, DT_RAW8, 1024);
    wait_quiet();
    check_registers(0);

    // Stopped while its read still waits for a non-posted credit: IDLE
    // waits for the read and its completion, whose data are dropped
    stream_stop(0);
    fabric.settings.hold_nph = 1;
    post_descriptors(1, 1);
    wait_ns(300);
    stream_setup(0, 2, 1024, 0, 1024);
    post_descriptors(0, 2);
    wait_ns(100);
    reg_write(stream_register(0, 'h00), 0);
    for (int i = 0; i < 3; i++) begin
      reg_read(stream_register(0, 'h04), data);
      if (data[0])
        fail("STATUS.IDLE set while the stream's read waits for a credit");
      wait_ns(60);
    end
    fabric.settings.hold_streams[0] = 1;
    fabric.release_nph();
    wait_ns(500);
    reg_read(stream_register(0, 'h04), data);
    if (data[0])
      fail("STATUS.IDLE set while the stream's completion is held");
    fabric.settings.hold_streams[0] = 0;
    stream_stop(0);
    stream_setup(0, 2, 1024, 0, 1024);
    post_descriptors(0, 1);
    wait_fetched(0, 1);
    send_frame(0, 0, 8, 1, DT_RAW8, 1024);
    wait_quiet();

    // ENABLE cleared at cycle offsets around the completion's data beat
    fabric.settings.gap_percent = 0;
    for (int k = 0; k < 7; k++) begin
      stream_stop(0);
      stream_setup(0, 2, 1024, 0, 1024);
      fabric.settings.hold_streams[0] = 1;
      post_descriptors(0, 1);
      while (fabric.outstanding() == 0)
        @(negedge core_clk);
      fork
        reg_write(stream_register(0, 'h00), 0);
        begin
          drive_point();
          repeat (k)
            @(negedge core_clk);
          fabric.settings.hold_streams[0] = 0;
        end
      join
      stream_stop(0);
      stream_setup(0, 2, 1024, 0, 1024);
      post_descriptors(0, 1);
      wait_fetched(0, 1);
      send_frame(0, 0, 10 + k, 1, DT_RAW8, 1024);
      wait_quiet();
    end
    check_registers(0);

    // Every stream stopped with a frame open between lines
    fabric.settings.gap_percent = 10;
    for (int s = 0; s < STREAMS; s++) begin
      if (model.streams[s].enable)
        stream_stop(s);
      stream_setup(s, 2, 512, 0, 4 * 512);
      post_descriptors(s, 1);
    end
    for (int s = 0; s < STREAMS; s++)
      wait_fetched(s, 1);
    for (int s = 0; s < STREAMS; s++) begin
      void'(send(s / 4, s % 4, DT_FRAME_START, 20 + s));
      void'(send(s / 4, s % 4, DT_RAW8, 512));
    end
    wait_cameras();
    wait_ns(1500);
    for (int s = 0; s < STREAMS; s++)
      reg_write(stream_register(s, 'h00), 0);

    // Half of them get no further line, so nothing but the stop closes them
    for (int s = 0; s < STREAMS; s += 2)
      void'(send(s / 4, s % 4, DT_RAW8, 512));
    wait_quiet();
    check_registers(0);
  endtask
