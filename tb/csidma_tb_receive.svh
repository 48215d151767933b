// Cases of the csidma testbench for receive resets, whole-packet drops and a stop after a header error

  task automatic wait_packet_started(csi_packet packet, int timeout_ns = 40000);
    int waited = 0;
    while (!packet.started) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail($sformatf("bench: %s never started", packet.describe()));
        return;
      end
    end
  endtask

  task automatic rx_reset_pulse(realtime low_ns);
    rx_reset_clear_of_edges();
    rx_reset_begin();
    #(low_ns);
    rx_rst_n = 1;
    cameras_resume_after_rx_reset();
  endtask

  // rx_rst_n falls once the block has taken the given words of the packet,
  // 0.2 ns after the rising rx_clk edge that took the last of them, or after
  // the falling edge that puts the next word on the pins. With no words, it
  // falls while the header waits on the pins.
  task automatic rx_reset_at_word(csi_packet packet, int words, bit late, realtime low_ns);
    int waited = 0;
    if (words == 0) begin
      while (!(cameras[packet.port].current == packet && cameras[packet.port].word_index > 0) && waited < 20000) begin
        @(negedge rx_clk);
        #(0.2);
        waited++;
      end
    end else begin
      while (packet.words_sent < words && waited < 20000) begin
        @(posedge rx_clk);
        #(late ? 1.8 : 0.2);
        waited++;
      end
    end
    if (waited >= 20000 || packet.words_sent != words)
      fail($sformatf("bench: %s has %0d words taken, not %0d", packet.describe(), packet.words_sent, words));
    rx_reset_pulse(low_ns);
  endtask

  // Stream 0 writes into page-aligned buffers with no posted credits at all,
  // so a line stalls the packer once it has filled both chunk slots of its
  // stream, and the later words of the port queue in the receive FIFO.
  // Stream 1 has a descriptor for a frame after the reset. Another port
  // uses its own streams 0 and 1 the same way.
  task automatic held_credits_start(int port = 0);
    case_fresh_start();
    fabric.settings.ph_allotment = 0;
    fabric.settings.pd_allotment = 0;
    power_on_reset();
    stream_setup(4 * port, 3, 2048, 0, 2 * 2048);
    stream_setup(4 * port + 1, 3, 512, 0, 2 * 512);
    post_descriptors(4 * port, 1, 2 * 2048, allocate(2 * 2048, 0));
    post_descriptors(4 * port + 1, 1);
    wait_fetched(4 * port, 1);
    wait_fetched(4 * port + 1, 1);
  endtask

  // Credits for every chunk and record, returned as they are used, then
  // the held chunks leave and the FIFO drains. The port sends nothing until
  // the block is quiet again.
  task automatic release_and_drain(int port = 0);
    int writes = fabric.writes;
    int waited = 0;
    model.fifo_drained(port);
    fabric.grant(8, 128, 0);
    while (fabric.writes == writes) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail("bench: no write left after the credits were released");
        return;
      end
    end
    wait_quiet();
  endtask

  // Payload bytes of a held 1,024-byte line that reach host memory when the
  // FIFO overflows, with no reset. How many words the packer holds behind the
  // FIFO is not specified, so the cases measure it here.
  task automatic measure_held_cut(output int bytes);
    csi_packet packet;
    expected_line line;

    held_credits_start();
    void'(send(0, 0, DT_FRAME_START, 1));
    packet = send(0, 0, DT_RAW8, 1024);
    wait_packet_started(packet);
    model.line_overflow(packet, -1);
    line = model.line_of_packet[packet.id];
    wait_cameras();
    wait_ns(300);
    release_and_drain();
    bytes = line.bytes_seen;
    note($sformatf("a held line is cut after %0d bytes", bytes));
    if (bytes < 512 + 28 || bytes >= 1024 || bytes % 4 != 0)
      fail($sformatf("bench: a held line is cut after %0d bytes", bytes));

    void'(send(0, 0, DT_FRAME_END, 1));
    wait_quiet();
    check_registers(0);
  endtask

  // rx_rst_n with no backlog, once the block has taken a given word of a
  // line: none, the header alone, the first payload words, one in the middle,
  // the last payload word but not the CRC, and the whole packet. The reset
  // falls early in the rx_clk cycle or after its falling edge, and is low
  // for the minimum length or for 1.5 us.
  task automatic case_rx_line_words();
    int word_counts[10] = '{1024, 1024, 1022, 1021, 1023, 1024, 1024, 1022, 1024, 1024};
    int words[10] = '{0, 1, 2, 3, 4, 6, 130, 256, 257, 258};
    csi_packet packet;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 1024, 0, 2 * 1024);
    foreach (words[k]) begin
      post_descriptors(0, 2);
      wait_fetched(0, 2);
      void'(send(0, 0, DT_FRAME_START, 80 + k));
      packet = send(0, 0, DT_RAW8, word_counts[k]);
      void'(send(0, 0, DT_FRAME_END, 80 + k));
      rx_reset_at_word(packet, words[k], k % 2 == 0, k % 3 == 1 ? 1500.0 : 64.0);
      send_frame(0, 0, 90 + k, 1, DT_RAW8, 256, 0);
      wait_quiet();
    end
    check_registers(0);
  endtask

  // From none to all eight FIFO entries queued behind withheld credits when
  // rx_rst_n falls: the last words of a line, its end, and a frame end. The
  // entries are delivered, then the close. A frame start after the reset
  // follows the close while the FIFO has room for both, and is dropped and
  // counted while the FIFO is full.
  task automatic case_rx_backlog();
    int cut;
    int first_queued;

    measure_held_cut(cut);

    // Seven payload words and the overflow end fill the eight entries
    first_queued = cut - 28;
    for (int queued = 0; queued <= 8; queued++) begin
      held_credits_start();
      void'(send(0, 0, DT_FRAME_START, 10 + queued));
      void'(send(0, 0, DT_RAW8, queued == 0 ? first_queued - 2 : first_queued + 4 * queued - 6));
      if (queued > 0)
        void'(send(0, 0, DT_FRAME_END, 10 + queued));
      wait_cameras();
      wait_ns(200);
      note($sformatf("rx_rst_n with %0d entries queued", queued));
      rx_reset_pulse(64.0);

      if (queued == 8)
        model.fifo_held_full(0);
      if (queued <= 5 || queued == 8) begin
        void'(send(0, 1, DT_FRAME_START, 20 + queued));
        if (queued == 8)
          void'(send(0, 2, DT_LINE_END, 0));
        wait_cameras();
        wait_ns(200);
      end
      release_and_drain();
      check_registers(0);

      if (queued > 5)
        void'(send(0, 1, DT_FRAME_START, 20 + queued));
      void'(send(0, 1, DT_RAW8, 256));
      void'(send(0, 1, DT_FRAME_END, 20 + queued));
      wait_quiet();
      check_registers(0);
    end
  endtask

  // A line cut by the full FIFO, with a frame end and a line start dropped
  // whole behind it, when rx_rst_n falls for 1 us. The line is written as
  // far as it is without the reset, and the three overflows are counted.
  task automatic case_rx_backlog_cut();
    int cut;
    csi_packet packet;

    measure_held_cut(cut);
    held_credits_start();
    void'(send(0, 0, DT_FRAME_START, 40));
    packet = send(0, 0, DT_RAW8, 1024);
    wait_packet_started(packet);
    model.line_overflow(packet, cut);
    wait_packet_sent(packet);
    model.fifo_held_full(0);
    void'(send(0, 0, DT_FRAME_END, 40));
    void'(send(0, 2, DT_LINE_START, 0));
    wait_cameras();
    wait_ns(200);
    rx_reset_pulse(1000.0);
    release_and_drain();
    check_registers(0);

    send_frame(0, 1, 41, 1, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);
  endtask

  // The FIFO full with eight entries, three short packets dropped whole, then
  // rx_rst_n before any other header. The drops still reach PORT0_OVERFLOWS
  // and the receive-error bit of IRQ_STATUS once the FIFO drains.
  task automatic case_rx_drops();
    int cut;

    measure_held_cut(cut);
    held_credits_start();
    void'(send(0, 0, DT_FRAME_START, 50));
    void'(send(0, 0, DT_RAW8, cut - 2));
    void'(send(0, 0, DT_FRAME_END, 50));
    wait_cameras();
    wait_ns(200);
    model.fifo_held_full(0);
    void'(send(0, 1, DT_FRAME_START, 51));
    void'(send(0, 2, DT_LINE_END, 0));
    void'(send(0, 1, DT_FRAME_END, 51));
    wait_cameras();
    wait_ns(200);
    rx_reset_pulse(64.0);
    release_and_drain();
    reg_check(12'h02C);
    reg_check(12'h010);
    check_registers(0);

    send_frame(0, 1, 52, 1, DT_RAW8, 256);
    wait_quiet();
    check_registers(0);
  endtask

  // A line cut by the full FIFO and four packets dropped whole behind it, a
  // frame end among them, then a quiet port. The block is quiet 65 core
  // cycles after the last write of the line, which leaves egress after the
  // FIFO has drained, so PORTp_OVERFLOWS must hold all five by then. Each
  // port in turn, since each front end has its own count logic.
  task automatic case_drops_quiet();
    csi_packet packet;

    for (int port = 0; port < 4; port++) begin
      held_credits_start(port);
      void'(send(port, 0, DT_FRAME_START, 60));
      packet = send(port, 0, DT_RAW8, 1024);
      wait_packet_started(packet);
      model.line_overflow(packet, -1);
      wait_packet_sent(packet);
      model.fifo_held_full(port);
      void'(send(port, 1, DT_LINE_START, 0));
      void'(send(port, 1, DT_FRAME_START, 61));
      void'(send(port, 2, DT_LINE_END, 0));
      void'(send(port, 0, DT_FRAME_END, 60));
      wait_cameras();
      wait_ns(200);
      release_and_drain(port);
      reg_check(12'h02C + 12'h010 * port);
      reg_check(12'h010);

      // The frame stays open until its next frame end
      void'(send(port, 0, DT_FRAME_END, 60));
      wait_quiet();
      check_registers(0);
    end
  endtask

  // Frame start, a line, a line start with a double-bit header error, a
  // second line, then ENABLE cleared: the STOPPED record also carries ECC
  task automatic case_stop_ecc();
    csi_packet packet;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 256, 0, 4 * 256);
    post_descriptors(0, 1);
    wait_fetched(0, 1);
    void'(send(0, 0, DT_FRAME_START, 70));
    void'(send(0, 0, DT_RAW8, 256));
    packet = send(0, 0, DT_LINE_START, 0);
    packet.header_error = 2;
    packet.flip_bits[0] = 8;
    packet.flip_bits[1] = 20;
    packet = send(0, 0, DT_RAW8, 256);
    wait_packet_sent(packet);
    wait_line_written(model.line_of_packet[packet.id]);
    wait_ns(100);
    stream_stop(0);
    wait_quiet();
    check_registers(0);
  endtask

  task automatic wait_line_word(int port, int words);
    int waited = 0;
    while (!(cameras[port].current != null && cameras[port].current.dt == DT_RAW8
             && cameras[port].word_index >= words) && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("bench: port %0d never reached word %0d of a line", port, words));
  endtask

  // test_mode falls while the cameras send: long after the last reset, in
  // the middle of a line of every port; soon after a core reset in test
  // mode, once both resets have been released for 20 core cycles; and
  // while both resets are asserted. The frames around each exit are written
  // exactly, and the counters show no packet that the ports did not send.
  task automatic case_test_mode_exit();
    csi_packet packet;
    bit between;

    case_fresh_start();
    power_on_reset();

    // Registers cannot be written in test mode, so the descriptors come first
    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 1024, 0, 4 * 1024);
      post_descriptors(4 * p, 4);
    end
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 4);
    set_test_mode(1);
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 400 + p, 2, DT_RAW8, 1024 - 4 * p, 3 * p);
    wait_line_word(0, 120);
    set_test_mode(0);
    note($sformatf("test_mode fell %0d core cycles after both resets rose, with port 0 at word %0d of a line",
                   both_run_edges, cameras[0].word_index));
    wait_quiet();
    check_registers(0);

    // A core reset in test mode between packets. The cameras start again at
    // the eighth rx_clk edge after it, on streams that the reset has
    // disabled, and are inside a line when test mode ends.
    set_test_mode(1);
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 410 + p, 2, DT_RAW8, 1024, 0);
    wait_line_word(0, 60);
    foreach (cameras[p])
      cameras[p].paused = 1;
    do begin
      @(negedge rx_clk);
      between = 1;
      foreach (cameras[p])
        if (!cameras[p].between_packets())
          between = 0;
    end while (!between);
    core_reset_pulse(64.0);
    foreach (cameras[p])
      cameras[p].flush();
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, 1, DT_FRAME_START, 420 + p, 1));
      void'(send(p, 1, DT_RAW8, 512 + 16 * p, 1));
      packet = send(p, 2, DT_LINE_START, 0, 1);
      packet.header_error = 1;
      packet.flip_bits[0] = 4 + p;
      void'(send(p, 1, DT_RAW12, 300, 1));
    end
    cameras_resume_after_rx_reset();
    wait_line_word(0, 4);
    leave_test_mode();
    if (cameras[0].current == null || cameras[0].current.dt != DT_RAW8)
      fail("bench: port 0 sends no line when test mode ends");
    else
      note($sformatf("test_mode fell %0d core cycles after both resets rose, with port 0 at word %0d of a line",
                     both_run_edges, cameras[0].word_index));
    drive_point();
    after_core_reset("test");

    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 1024, 0, 4 * 1024);
      post_descriptors(4 * p, 2);
    end
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 2);
    foreach (cameras[p])
      cameras[p].paused = 0;
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 430 + p, 1, DT_RAW8, 1024, 0);
    wait_quiet();
    check_registers(0);

    // Both resets in the middle of a frame, and test mode ends while both
    // are low
    set_test_mode(1);
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 440 + p, 1, DT_RAW8, 1024, 0);
    wait_line_word(0, 80);
    @(posedge rx_clk);
    #(0.7);
    rx_reset_begin();
    axil_abort = 1;
    model.core_reset_asserted();
    core_rst_n = 0;
    #(32.0);
    set_test_mode(0);
    #(32.0);
    core_rst_n = 1;
    rx_rst_n = 1;
    model.core_reset_released();
    axil_abort = 0;
    after_core_reset();

    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 1024, 0, 4 * 1024);
      post_descriptors(4 * p, 1);
    end
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 1);
    foreach (cameras[p])
      cameras[p].paused = 0;
    for (int p = 0; p < PORTS; p++)
      send_frame(p, 0, 450 + p, 1, DT_RAW8, 1024, 0);
    wait_quiet();
    check_registers(0);
  endtask

  task automatic test_reset_rx();
    if (case_wanted("rx_offsets")) begin
      case_begin("rx_offsets");
      case_rx_offsets();
      case_end();
    end
    if (case_wanted("rx_line_words")) begin
      case_begin("rx_line_words");
      case_rx_line_words();
      case_end();
    end
    if (case_wanted("rx_backlog")) begin
      case_begin("rx_backlog");
      case_rx_backlog();
      case_end();
    end
    if (case_wanted("rx_backlog_cut")) begin
      case_begin("rx_backlog_cut");
      case_rx_backlog_cut();
      case_end();
    end
    if (case_wanted("rx_drops")) begin
      case_begin("rx_drops");
      case_rx_drops();
      case_end();
    end
    if (case_wanted("test_mode_exit")) begin
      case_begin("test_mode_exit");
      case_test_mode_exit();
      case_end();
    end
    // By name only, as are the frame boundary cases below, so that the
    // sign-off's runs keep their length
    if (case_name == "rx_release") begin
      case_begin("rx_release");
      case_rx_release();
      case_end();
    end
    if (case_name == "sop_reset") begin
      case_begin("sop_reset");
      case_sop_reset();
      case_end();
    end
  endtask

  task automatic test_overflow();
    if (case_wanted("overflow_rounds")) begin
      case_begin("overflow_rounds");
      case_overflow_rounds();
      case_end();
    end
    if (case_wanted("drops_quiet")) begin
      case_begin("drops_quiet");
      case_drops_quiet();
      case_end();
    end
    if (case_name == "boundary_ports") begin
      case_begin("boundary_ports");
      case_boundary_ports();
      case_end();
    end
    if (case_name == "boundary_channels") begin
      case_begin("boundary_channels");
      case_boundary_channels();
      case_end();
    end
    if (case_name == "boundary_starts") begin
      case_begin("boundary_starts");
      case_boundary_starts(4);
      case_end();
    end
    if (case_name == "boundary_starts_two") begin
      case_begin("boundary_starts_two");
      case_boundary_starts(2);
      case_end();
    end
    if (case_name == "boundary_ends") begin
      case_begin("boundary_ends");
      case_boundary_ends();
      case_end();
    end
    if (case_name == "boundary_closes") begin
      case_begin("boundary_closes");
      case_boundary_closes();
      case_end();
    end
    if (case_name == "starts_no_end") begin
      case_begin("starts_no_end");
      case_starts_no_end();
      case_end();
    end
    if (case_name == "starts_no_end_run") begin
      case_begin("starts_no_end_run");
      case_starts_no_end_run();
      case_end();
    end
    if (case_name == "starts_no_end_phases") begin
      case_begin("starts_no_end_phases");
      case_starts_no_end_phases();
      case_end();
    end
    if (case_name == "starts_storm") begin
      case_begin("starts_storm");
      case_starts_storm(40);
      case_end();
    end
    if (case_name == "short_lines") begin
      case_begin("short_lines");
      case_short_lines(100, '{16}, 'h2000);
      case_end();
    end
    if (case_name == "short_lines_sweep") begin
      case_begin("short_lines_sweep");
      case_short_lines(200, '{1, 2, 4, 8, 12, 24, 28}, 'h4000);
      case_end();
    end
    if (case_name == "empty_frames") begin
      case_begin("empty_frames");
      case_empty_frames(1, 256);
      case_end();
    end
    if (case_name == "empty_frames_run") begin
      case_begin("empty_frames_run");
      case_empty_frames(8, 64);
      case_end();
    end
    if (case_name == "starts_behind_close") begin
      case_begin("starts_behind_close");
      case_starts_behind_close();
      case_end();
    end
    if (case_name == "starts_repeat") begin
      case_begin("starts_repeat");
      case_starts_repeat();
      case_end();
    end
  endtask
