// Cases of the csidma testbench at frame and packet boundaries

  // Credits as a fabric returns them, 1 to 20 core cycles after each request's last beat
  task automatic boundary_fabric(int ph, int pd, int nph);
    case_fresh_start();
    fabric.settings.ph_allotment = ph;
    fabric.settings.pd_allotment = pd;
    fabric.settings.nph_allotment = nph;
    fabric.settings.posted_return_min = 1;
    fabric.settings.posted_return_max = 20;
    fabric.settings.nph_return_min = 1;
    fabric.settings.nph_return_max = 20;
  endtask

  // The queued packets of every port start at the same rx_clk edge
  task automatic cameras_start_together();
    @(posedge rx_clk);
    foreach (cameras[p])
      cameras[p].paused = 0;
  endtask

  task automatic report_overflows(string name);
    bit [31:0] data;
    string counts = "";
    for (int p = 0; p < PORTS; p++) begin
      reg_read(12'h02C + 16 * p, data);
      board.register_read(12'h02C + 16 * p, data);
      counts = {counts, $sformatf(" %0d", data)};
    end
    note($sformatf("%s: PORTp_OVERFLOWS read%s", name, counts));
  endtask

  // Three frames of two RAW10 lines of 3,840 pixels on channel 0 of every
  // port, unpacked, with csiN_valid low for one rx_clk cycle between
  // packets and no gap inside them. Every port reaches its frame ends and
  // frame starts at the same time, and no FIFO may overflow.
  task automatic case_boundary_ports();
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 'h2000, 1, 'h4000);
      post_descriptors(4 * p, 8);
    end
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 8);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++)
      for (int f = 0; f < 3; f++) begin
        void'(send(p, 0, DT_FRAME_START, f, 1));
        for (int l = 0; l < 2; l++)
          void'(send(p, 0, DT_RAW10, 4800, 1));
        void'(send(p, 0, DT_FRAME_END, f, 1));
      end
    cameras_start_together();
    wait_quiet();
    report_overflows("boundary_ports");
    check_registers(0);
  endtask

  // Two ports at once: frame starts on all four channels, a frame end, a
  // RAW8 line and a frame end, each packet one idle cycle after the last
  task automatic case_boundary_channels();
    boundary_fabric(32, 1024, 8);
    power_on_reset();
    for (int s = 0; s < 8; s++) begin
      stream_setup(s, 3, 512, 0, 2 * 512);
      post_descriptors(s, 1);
    end
    for (int s = 0; s < 8; s++)
      wait_fetched(s, 1);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < 2; p++) begin
      for (int vc = 0; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_START, 20 + 4 * p + vc, 1));
      void'(send(p, 1, DT_FRAME_END, 21 + 4 * p, 1));
      void'(send(p, 0, DT_RAW8, 400, 1));
      void'(send(p, 0, DT_FRAME_END, 20 + 4 * p, 1));
    end
    cameras_start_together();
    wait_cameras();
    wait_ns(1000);
    report_overflows("boundary_channels");

    // The other frames are closed well apart
    for (int p = 0; p < 2; p++)
      for (int vc = 2; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_END, 20 + 4 * p + vc));
    wait_quiet();
    check_registers(0);
  endtask

  // Three frames on the first channels of every port. The frame starts and
  // a RAW8 line of 64 bytes on each channel come one idle cycle apart, and
  // the frame ends 500 ns later. The buffers start on a page, so that the
  // addresses in the bench's messages do not follow the seed.
  task automatic case_boundary_starts(int channels);
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++)
      if (s % 4 < channels) begin
        stream_setup(s, 3, 512, 0, 2 * 512);
        for (int f = 0; f < 3; f++)
          post_descriptors(s, 1, 0, allocate(2 * 512, 0));
      end
    for (int s = 0; s < 16; s++)
      if (s % 4 < channels)
        wait_fetched(s, 3);

    for (int f = 0; f < 3; f++) begin
      foreach (cameras[p])
        cameras[p].paused = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int vc = 0; vc < channels; vc++)
          void'(send(p, vc, DT_FRAME_START, 40 + 4 * f + vc, 1));
        for (int vc = 0; vc < channels; vc++)
          void'(send(p, vc, DT_RAW8, 64, 1));
      end
      cameras_start_together();
      wait_cameras();
      wait_ns(500);

      for (int p = 0; p < PORTS; p++)
        for (int vc = 0; vc < channels; vc++)
          void'(send(p, vc, DT_FRAME_END, 40 + 4 * f + vc));
      wait_cameras();
      wait_ns(500);
    end
    wait_quiet();
    report_overflows(channels == 4 ? "boundary_starts" : "boundary_starts_two");
    check_registers(0);
  endtask

  // The mirror of the above on all four channels: the frame starts come
  // 500 ns ahead, then a RAW8 line of 64 bytes on each channel and the
  // frame ends, every packet one idle cycle after the last
  task automatic case_boundary_ends();
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 3, 512, 0, 2 * 512);
      post_descriptors(s, 3);
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, 3);

    for (int f = 0; f < 3; f++) begin
      for (int p = 0; p < PORTS; p++)
        for (int vc = 0; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_START, 40 + 4 * f + vc));
      wait_cameras();
      wait_ns(500);

      foreach (cameras[p])
        cameras[p].paused = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int vc = 0; vc < 4; vc++)
          void'(send(p, vc, DT_RAW8, 64, 1));
        for (int vc = 0; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_END, 40 + 4 * f + vc, 1));
      end
      cameras_start_together();
      wait_cameras();
      wait_ns(500);
    end
    wait_quiet();
    report_overflows("boundary_ends");
    check_registers(0);
  endtask

  // Two frame ends of one port one idle cycle apart, the second offered
  // while the first close waits for its answer behind frame starts of two
  // other ports, then a frame start and a line on the first channel. Ports
  // 0 and 1, then ports 2 and 3, close each pair of adjacent channels in
  // turn while the other two ports start frames. Every chunk and record
  // moves its stream to its other slot, and lines ahead of the frame ends
  // leave the first channel's frame to close in slot 0 and the second's in
  // slot 1. The buffers start on a page, so that the bench's messages do
  // not follow the seed.
  task automatic case_boundary_closes();
    bit slot[16];

    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 3, 512, 0, 2 * 512);
      for (int f = 0; f < 4; f++)
        post_descriptors(s, 1, 0, allocate(2 * 512, 0));
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, 4);

    for (int r = 0; r < 8; r++) begin
      int first = (r + 3) % 4;
      int second = r % 4;
      int opened = (r + 1) % 4;
      int front = r / 4;
      int frame = 60 + 8 * r;

      for (int p = 0; p < PORTS; p++)
        if (p / 2 == front) begin
          void'(send(p, first, DT_FRAME_START, frame));
          void'(send(p, second, DT_FRAME_START, frame + 1));
          if (slot[4 * p + first]) begin
            void'(send(p, first, DT_RAW8, 64));
            slot[4 * p + first] = 0;
          end
          if (!slot[4 * p + second]) begin
            void'(send(p, second, DT_RAW8, 64));
            slot[4 * p + second] = 1;
          end
        end
      wait_cameras();
      wait_ns(500);

      foreach (cameras[p])
        cameras[p].paused = 1;
      for (int p = 0; p < PORTS; p++)
        if (p / 2 == front) begin
          void'(send(p, first, DT_FRAME_END, frame, 1));
          void'(send(p, second, DT_FRAME_END, frame + 1, 1));
          void'(send(p, first, DT_FRAME_START, frame + 3, 1));
          void'(send(p, first, DT_RAW8, 64, 1));
          slot[4 * p + second] = 0;
        end else begin
          void'(send(p, opened, DT_FRAME_START, frame + 2, 1));
        end
      cameras_start_together();
      wait_cameras();
      wait_ns(500);

      for (int p = 0; p < PORTS; p++)
        if (p / 2 == front) begin
          void'(send(p, first, DT_FRAME_END, frame + 3));
          slot[4 * p + first] = 1;
        end else begin
          void'(send(p, opened, DT_FRAME_END, frame + 2));
          slot[4 * p + opened] = !slot[4 * p + opened];
        end
      wait_cameras();
      wait_ns(500);
    end
    wait_quiet();
    report_overflows("boundary_closes");
    check_registers(0);
  endtask

  // Frame ends, frame starts and lines of one channel of port 0, one idle
  // cycle apart, while frame starts and lines on every channel of the other
  // ports keep the address generator busy, so that the frame end's close is
  // still queued when the next frame start arrives. Port 0's packets start
  // a few cycles after the others. Each round moves to the next channel of
  // port 0, whose frames stay open from round to round.
  task automatic case_starts_behind_close();
    int number[4];

    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 4, 512, 0, 2 * 512);
      for (int f = 0; f < (s < 4 ? 3 : 8); f++)
        post_descriptors(s, 1, 0, allocate(2 * 512, 0));
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, s < 4 ? 3 : 8);

    for (int vc = 0; vc < 4; vc++) begin
      number[vc] = 100 + 10 * vc;
      void'(send(0, vc, DT_FRAME_START, number[vc]));
      void'(send(0, vc, DT_RAW8, 64));
    end
    wait_cameras();
    wait_ns(500);

    for (int r = 0; r < 8; r++) begin
      int vc = r % 4;

      foreach (cameras[p])
        cameras[p].paused = 1;
      void'(send(0, vc, DT_FRAME_END, number[vc], 1 + r % 4));
      number[vc]++;
      void'(send(0, vc, DT_FRAME_START, number[vc], 1));
      void'(send(0, vc, DT_RAW8, 64, 1));
      for (int p = 1; p < PORTS; p++) begin
        for (int c = 0; c < 4; c++)
          void'(send(p, c, DT_FRAME_START, 200 + 16 * r + 4 * p + c, 1));
        for (int c = 0; c < 4; c++)
          void'(send(p, c, DT_RAW8, 64, 1));
      end
      cameras_start_together();
      wait_cameras();
      wait_ns(500);

      for (int p = 1; p < PORTS; p++)
        for (int c = 0; c < 4; c++)
          void'(send(p, c, DT_FRAME_END, 200 + 16 * r + 4 * p + c));
      wait_cameras();
      wait_ns(500);
    end

    for (int vc = 0; vc < 4; vc++)
      void'(send(0, vc, DT_FRAME_END, number[vc]));
    wait_quiet();
    report_overflows("starts_behind_close");
    check_registers(0);
  endtask

  // Frame starts and frame ends with no line between them, one idle cycle
  // apart, on one channel, while the frame starts of every other channel
  // wait for the address generator. Each frame start must wait in its
  // port's FIFO until the address generator has read the channel's previous
  // frame number. Each round takes another stream.
  task automatic case_starts_repeat();
    int repeated[4] = '{15, 0, 10, 5};
    bit [31:0] data;

    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 4, 512, 0, 2 * 512);
      for (int f = 0; f < 8; f++)
        post_descriptors(s, 1, 0, allocate(2 * 512, 0));
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, 8);

    for (int r = 0; r < 4; r++) begin
      int x = repeated[r];
      int frame = 1000 + 100 * r;

      foreach (cameras[p])
        cameras[p].paused = 1;
      for (int s = 0; s < 16; s++)
        if (s != x && s / 4 != x / 4)
          void'(send(s / 4, s % 4, DT_FRAME_START, frame + s, 1));
      for (int vc = 0; vc < 4; vc++)
        if (vc != x % 4)
          void'(send(x / 4, vc, DT_FRAME_START, frame + 4 * (x / 4) + vc, 1));
      for (int k = 0; k < 4; k++) begin
        void'(send(x / 4, x % 4, DT_FRAME_START, frame + 50 + k, 1));
        void'(send(x / 4, x % 4, DT_FRAME_END, frame + 50 + k, 1));
      end
      cameras_start_together();
      wait_cameras();
      wait_ns(500);

      for (int s = 0; s < 16; s++)
        if (s != x)
          void'(send(s / 4, s % 4, DT_FRAME_END, frame + s));
      wait_quiet();
    end

    report_overflows("starts_repeat");
    for (int p = 0; p < PORTS; p++) begin
      reg_read(12'h02C + 16 * p, data);
      if (data != 0)
        fail($sformatf("PORT%0d_OVERFLOWS reads %0d after frame starts and ends with no line", p, data));
    end
    check_registers(0);
  endtask

  // A RAW8 packet on channel 1 whose header has a double-bit error, with
  // csiN_valid low for two cycles before its third payload word, which
  // holds a correct frame end of channel 0. Only the bad packet is lost:
  // frame 7 keeps its second line and its own frame end.
  task automatic case_ecc_gap();
    csi_packet packet;
    bit [31:0] data;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 256, 0, 4 * 256);
    post_descriptors(0, 1);
    wait_fetched(0, 1);

    void'(send(0, 0, DT_FRAME_START, 7));
    void'(send(0, 0, DT_RAW8, 100));
    packet = make_packet(0, 1, DT_RAW8, 64, -1);
    packet.header_error = 2;
    packet.flip_bits[0] = 3;
    packet.flip_bits[1] = 17;
    packet.set_payload_word(3, header_of(0, DT_FRAME_END, 7));
    packet.pause_before[3] = 2;
    cameras[0].queue.push_back(packet);
    void'(send(0, 0, DT_RAW8, 120, 1));
    void'(send(0, 0, DT_FRAME_END, 7, 1));
    wait_quiet();

    reg_read(12'h024, data);
    board.register_read(12'h024, data);
    reg_read(stream_register(0, 'h30), data);
    board.register_read(stream_register(0, 'h30), data);
    check_registers(0);
  endtask

  // Lines that end early, their next packet's sop arriving while they still
  // owe payload: each is written as far as its words went, as a line cut by
  // a receive reset, but counts as a CRC error and flags its frame CRC. The
  // packet with the sop is taken as usual. A line cut after its header
  // alone is dropped, and still counts and flags.
  task automatic case_sop_cut();
    csi_packet packet;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 512, 0, 4 * 512);
    stream_setup(1, 3, 1024, 1, 4 * 1024);
    post_descriptors(0, 2);
    post_descriptors(1, 1);
    wait_fetched(0, 2);
    wait_fetched(1, 1);

    void'(send(0, 0, DT_FRAME_START, 30));
    packet = send(0, 0, DT_RAW8, 256);
    packet.burst_limit = 31;
    void'(send(0, 0, DT_RAW8, 128, 1));
    void'(send(0, 1, DT_FRAME_START, 31, 1));
    packet = send(0, 1, DT_RAW10, 400);
    packet.burst_limit = 23;
    packet = send(0, 0, DT_RAW8, 200, 1);
    packet.burst_limit = 2;
    void'(send(0, 0, DT_FRAME_END, 30, 1));
    void'(send(0, 1, DT_RAW10, 320, 1));
    void'(send(0, 1, DT_FRAME_END, 31, 1));
    void'(send(0, 0, DT_FRAME_START, 32, 1));
    packet = send(0, 0, DT_RAW8, 64, 1);
    packet.burst_limit = 1;
    void'(send(0, 0, DT_RAW8, 64, 1));
    void'(send(0, 0, DT_FRAME_END, 32, 1));
    wait_quiet();
    check_registers(0);
  endtask

  // Lines past the end of a 128-byte buffer on every stream, each with an
  // error of its own: a one-beat RAW8 line with a CRC error, a one-beat
  // packed RAW10 line with an incomplete pixel group and a RAW8 line of
  // seven beats with a CRC error. Each is dropped with OVERRUN alone, so
  // every record carries flags 0x08 and counts two lines written and three
  // dropped. The CRC errors still count in the port's counter.
  task automatic case_overrun_flags();
    csi_packet packet;

    case_fresh_start();
    power_on_reset();
    for (int s = 0; s < STREAMS; s++) begin
      stream_setup(s, 2, 64, 0, 2 * 64);
      post_descriptors(s, 1, 2 * 64, allocate(4096, 0));
    end
    for (int s = 0; s < STREAMS; s++)
      wait_fetched(s, 1);

    for (int p = 0; p < PORTS; p++)
      for (int vc = 0; vc < 4; vc++) begin
        void'(send(p, vc, DT_FRAME_START, 500 + 4 * p + vc));
        void'(send(p, vc, DT_RAW8, 32));
        void'(send(p, vc, DT_RAW8, 32));
        packet = send(p, vc, DT_RAW8, 32);
        packet.crc_error = 1;
        void'(send(p, vc, DT_RAW10, 7));
        packet = send(p, vc, DT_RAW8, 200);
        packet.crc_error = 1;
        void'(send(p, vc, DT_FRAME_END, 500 + 4 * p + vc));
      end
    wait_quiet();
    check_registers(0);
  endtask

  // Lines with no byte to write among lines of four streams: word count 0
  // of every pixel type, and unpacked RAW10 and RAW12 lines shorter than
  // one pixel group. Each is dropped with LENGTH and takes no line number,
  // so the next line is written in its place.
  task automatic case_empty_lines();
    int streams[4] = '{0, 5, 10, 15};
    int frame_counts[4] = '{2, 1, 2, 1};

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 256, 0, 8 * 256);
    stream_setup(5, 3, 1024, 1, 16 * 1024);
    stream_setup(10, 3, 512, 1, 8 * 512);
    stream_setup(15, 3, 128, 0, 4 * 128);
    foreach (streams[i])
      post_descriptors(streams[i], frame_counts[i]);
    foreach (streams[i])
      wait_fetched(streams[i], frame_counts[i]);

    // Port 0, packed, then a frame of empty lines alone
    void'(send(0, 0, DT_FRAME_START, 40));
    void'(send(0, 0, DT_RAW8, 0));
    void'(send(0, 0, DT_RAW8, 200));
    void'(send(0, 0, DT_RAW10, 0));
    void'(send(0, 0, DT_RAW10, 250));
    void'(send(0, 0, DT_RAW12, 0));
    void'(send(0, 0, DT_RAW12, 240));
    void'(send(0, 0, DT_RAW8, 1));
    void'(send(0, 0, DT_RAW8, 0));
    void'(send(0, 0, DT_FRAME_END, 40));
    void'(send(0, 0, DT_FRAME_START, 41));
    void'(send(0, 0, DT_RAW10, 0));
    void'(send(0, 0, DT_RAW12, 0));
    void'(send(0, 0, DT_FRAME_END, 41));

    // Port 1, unpacked RAW10 of word counts 0 to 5, then RAW8
    void'(send(1, 1, DT_FRAME_START, 50));
    for (int count = 0; count <= 5; count++) begin
      void'(send(1, 1, DT_RAW10, 320));
      void'(send(1, 1, DT_RAW10, count));
    end
    void'(send(1, 1, DT_RAW8, 0));
    void'(send(1, 1, DT_RAW8, 1));
    void'(send(1, 1, DT_FRAME_END, 50));

    // Port 2, unpacked RAW12 of word counts 0 to 3
    void'(send(2, 2, DT_FRAME_START, 60));
    for (int count = 0; count <= 3; count++) begin
      void'(send(2, 2, DT_RAW12, count));
      void'(send(2, 2, DT_RAW12, 192));
    end
    void'(send(2, 2, DT_RAW10, 4));
    void'(send(2, 2, DT_RAW12, 2));
    void'(send(2, 2, DT_FRAME_END, 60));
    void'(send(2, 2, DT_FRAME_START, 61));
    void'(send(2, 2, DT_RAW12, 1));
    void'(send(2, 2, DT_RAW10, 7));
    void'(send(2, 2, DT_FRAME_END, 61));

    // Port 3, packed, at the packet spacing
    void'(send(3, 3, DT_FRAME_START, 70, 1));
    void'(send(3, 3, DT_RAW8, 0, 1));
    void'(send(3, 3, DT_RAW8, 64, 1));
    void'(send(3, 3, DT_RAW10, 0, 1));
    void'(send(3, 3, DT_RAW8, 64, 1));
    void'(send(3, 3, DT_RAW12, 0, 1));
    void'(send(3, 3, DT_RAW8, 0, 1));
    void'(send(3, 3, DT_RAW8, 100, 1));
    void'(send(3, 3, DT_FRAME_END, 70, 1));
    wait_quiet();
    check_registers(0);
  endtask

  // A RAW8 line of 256 bytes whose burst ends after 31 words, so that the
  // sop of the next packet, one idle cycle later, cuts it. rx_rst_n falls
  // at a different place in each round, from the line's last words to the
  // next packet's second word. While the sop is not yet on the pins the
  // reset ends the line as usual, with no CRC error. A sop taken at edge 0
  // of the reset, or earlier, ends it with a CRC error.
  task automatic case_sop_reset();
    csi_packet line;
    csi_packet next;
    int crc_before;
    bit crc_expected;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 512, 0, 4 * 512);
    for (int round = 0; round < 8; round++) begin
      crc_before = model.crc_errors[0].value;
      crc_expected = round >= 4;
      post_descriptors(0, 1);
      wait_next_descriptor(0);
      void'(send(0, 0, DT_FRAME_START, 50 + round));
      wait_cameras();
      wait_ns(200);
      line = send(0, 0, DT_RAW8, 256);
      line.burst_limit = 31;
      next = send(0, 0, DT_RAW8, 128, 1);
      case (round)
        0: rx_reset_at_word(line, 30, 0, 64.0);
        1: rx_reset_at_word(line, 31, 0, 64.0);
        2: rx_reset_at_word(line, 31, 1, 64.0);
        3: begin
          // 0.2 ns before the falling edge that puts the sop on the pins
          while (line.words_sent < 31) begin
            @(posedge rx_clk);
            #(0.2);
          end
          @(posedge rx_clk);
          #(rx_period / 2.0 - 0.2);
          if (cameras[0].current != next || cameras[0].word_index != 0)
            fail("bench: the next packet's sop is already on the pins");
          rx_reset_pulse(64.0);
        end
        4: rx_reset_at_word(next, 0, 0, 64.0);
        5: rx_reset_at_word(next, 1, 0, 64.0);
        6: rx_reset_at_word(next, 1, 1, 64.0);
        7: rx_reset_at_word(next, 2, 1, 64.0);
      endcase
      note($sformatf("round %0d: reset with %0d words of the line and %0d of the next packet taken, %s CRC error",
                     round, line.words_sent, next.words_sent,
                     model.crc_errors[0].value > crc_before ? "a" : "no"));
      if (model.crc_errors[0].value - crc_before != crc_expected)
        fail($sformatf("bench: round %0d expects %s CRC error from the cut line", round, crc_expected ? "a" : "no"));
      wait_quiet();
      check_registers(0);
    end
  endtask

  // A packet that starts while rx_rst_n is low and runs on after the
  // release. Its later payload words hold correct headers of channel 0
  // (frame start, line and frame end), each after a gap in csiN_valid,
  // and none of them may be taken as a packet: the port waits for the next
  // sop. Frame 8 is closed by the reset, frame 10 follows on its own.
  task automatic case_rx_release();
    csi_packet packet;
    realtime reset_at;

    case_fresh_start();
    power_on_reset();
    stream_setup(0, 3, 256, 0, 4 * 256);
    post_descriptors(0, 2);
    wait_fetched(0, 2);

    void'(send(0, 0, DT_FRAME_START, 8));
    void'(send(0, 0, DT_RAW8, 100));
    wait_cameras();
    wait_ns(200);

    // The header goes in during the reset, and about 80 words follow the release
    packet = make_packet(0, 0, DT_RAW8, 400, 1);
    packet.ignored = 1;
    packet.set_payload_word(40, header_of(0, DT_FRAME_START, 'h55));
    packet.pause_before[40] = 2;
    packet.set_payload_word(50, header_of(0, DT_RAW8, 8));
    packet.pause_before[50] = 1;
    packet.set_payload_word(60, header_of(0, DT_FRAME_END, 'h55));
    packet.pause_before[60] = 3;
    rx_reset_clear_of_edges();
    reset_at = $realtime;
    rx_reset_begin();
    wait_ns(20);
    cameras[0].queue.push_back(packet);
    cameras[0].paused = 0;
    wait_ns(64.0 - ($realtime - reset_at));
    while (!packet.started)
      @(negedge rx_clk);
    repeat (6)
      @(negedge rx_clk);
    rx_reset_clear_of_edges();
    rx_rst_n = 1;
    note($sformatf("rx_rst_n low %0.1f ns, released with %0d of %0d words of the running packet sent",
                   $realtime - reset_at, cameras[0].word_index, packet.burst_words));
    if (cameras[0].current != packet || cameras[0].word_index > 30)
      fail("bench: the running packet is not early in its burst at the release");
    cameras_resume_after_rx_reset();

    send_frame(0, 0, 10, 1, DT_RAW8, 120, 1);
    wait_quiet();
    check_registers(0);
  endtask

  // Stream 11 (port 2, channel 3) has a frame open with one line of 100
  // bytes. A RAW8 line of 800 bytes follows, then its frame end or a frame
  // start one idle cycle later, and ENABLE is cleared at a swept place in
  // the line. The frame must be closed with STOPPED after the line, and
  // the packet after the line must find the stream stopped.
  localparam int STOP_PLACES = 12;
  localparam int STOP_STREAM = 11;

  task automatic stop_last_line_round(int round, bit unpack, bit frame_start_follows, int place,
                                      output bit stopped);
    int port = STOP_STREAM / 4;
    int vc = STOP_STREAM % 4;
    csi_packet line;
    realtime accepted;
    realtime line_end;
    realtime first_place;
    realtime target;
    int mark;
    int delay;
    byte unsigned flags;
    bit record;

    stream_setup(STOP_STREAM, 3, 2048, unpack, 2 * 2048);
    post_descriptors(STOP_STREAM, 1);
    wait_next_descriptor(STOP_STREAM);
    void'(send(port, vc, DT_FRAME_START, 100 + round));
    void'(send(port, vc, DT_RAW8, 100));
    wait_cameras();
    wait_ns(300);

    // The first place is 40 core cycles after the word that completes the
    // line's first 32 bytes in memory, the last 16 ns before its last word.
    // A stop much closer to the header can find the line not yet begun in
    // the buffer, and the frame is then closed ahead of it (up to about 42
    // ns after the header of a packed line, 29 ns of an unpacked one).
    mark = fabric.posted_address.size();
    line = send(port, vc, DT_RAW8, 800);
    void'(send(port, vc, frame_start_follows ? DT_FRAME_START : DT_FRAME_END, 100 + round + frame_start_follows, 1));
    wait_packet_started(line);
    line_end = (line.burst_words - 1) * rx_period;
    first_place = (unpack ? 4 : 8) * rx_period + 40.0 * core_period;
    target = first_place + place * (line_end - 16.0 - first_place) / (STOP_PLACES - 1);
    delay = int'(target / core_period) - 2;
    repeat (delay)
      @(negedge core_clk);
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    axil_write_timed(stream_register(STOP_STREAM, 'h00), 0, 4'hF, 0, accepted);
    write_lock = 0;
    if (line.finished)
      fail($sformatf("bench: the stop of round %0d was taken after the line's last word", round));
    wait_cameras();
    stream_stop(STOP_STREAM);
    wait_quiet();

    record = status_record_sent(mark, status_at[STOP_STREAM], flags);
    stopped = record && flags == FLAG_STOPPED;
    note($sformatf("stop %0.1f ns after the header of an 800-byte line (%s, %s follows), last word at %0.1f ns: %s",
                   accepted - line.started_at, unpack ? "unpacked" : "packed",
                   frame_start_follows ? "frame start" : "frame end", line_end,
                   record ? $sformatf("record flags 0x%02h", flags) : "no record"));
    if (!stopped)
      fail($sformatf("stop %0.1f ns into an 800-byte %s line with a %s after it: %s, not STOPPED",
                     accepted - line.started_at, unpack ? "unpacked" : "packed",
                     frame_start_follows ? "frame start" : "frame end",
                     record ? $sformatf("record flags 0x%02h", flags) : "no record"));
  endtask

  task automatic case_stop_last_line();
    int round = 0;
    int count;
    bit stopped;

    case_fresh_start();
    power_on_reset();
    for (int kind = 0; kind < 4; kind++) begin
      count = 0;
      for (int place = 0; place < STOP_PLACES; place++) begin
        stop_last_line_round(round, kind % 2, kind / 2, place, stopped);
        count += stopped;
        round++;
      end
      note($sformatf("%s lines, %s after: STOPPED at %0d of %0d places", kind % 2 ? "unpacked" : "packed",
                     kind / 2 ? "frame start" : "frame end", count, STOP_PLACES));
    end
    check_registers(0);
  endtask

  // Frame starts on channels 1 to 3 of every port, then frame starts 50, 51
  // and 52 on channel 0 with no frame end between them, so that 51 and 52
  // each close the frame before with NO_END, then a RAW8 line of 64 bytes on
  // channels 0 to 2. Every packet comes one idle cycle after the last, and
  // the stream of channel 3 is disabled. No FIFO may overflow and every line
  // must be whole. The buffers start on a page, so that the bench's messages
  // do not follow the seed.
  task automatic case_starts_no_end();
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++)
      if (s % 4 < 3) begin
        stream_setup(s, 3, 512, 0, 2 * 512);
        for (int f = 0; f < 3; f++)
          post_descriptors(s, 1, 0, allocate(2 * 512, 0));
      end
    for (int s = 0; s < 16; s++)
      if (s % 4 < 3)
        wait_fetched(s, 3);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++) begin
      for (int vc = 1; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_START, 60 + vc, 1));
      for (int frame = 50; frame < 53; frame++)
        void'(send(p, 0, DT_FRAME_START, frame, 1));
      for (int vc = 0; vc < 3; vc++)
        void'(send(p, vc, DT_RAW8, 64, 1));
    end
    cameras_start_together();
    wait_cameras();
    wait_ns(500);

    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, 0, DT_FRAME_END, 52));
      for (int vc = 1; vc < 4; vc++)
        void'(send(p, vc, DT_FRAME_END, 60 + vc));
    end
    wait_quiet();
    report_overflows("starts_no_end");
    check_registers(0);
  endtask

  // Short RAW8 lines on channel 0 of every port at the packet spacing, one
  // frame per word count, packed, at a stride of 0x40. All four ports start
  // at one rx_clk edge, and no FIFO may overflow. The buffers start on a
  // page, so that the bench's messages do not follow the seed.
  task automatic case_short_lines(int lines, int word_counts[$], longint unsigned length);
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 3, 'h40, 0, length);
      for (int d = 0; d < 8; d++)
        post_descriptors(4 * p, 1, 0, allocate(length, 0));
    end
    for (int p = 0; p < PORTS; p++)
      wait_fetched(4 * p, 8);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++)
      foreach (word_counts[f]) begin
        void'(send(p, 0, DT_FRAME_START, 300 + 10 * f + p, 1));
        for (int l = 0; l < lines; l++)
          void'(send(p, 0, DT_RAW8, word_counts[f], 1));
        void'(send(p, 0, DT_FRAME_END, 300 + 10 * f + p, 1));
      end
    cameras_start_together();
    wait_quiet();
    report_overflows(word_counts.size() == 1 ? "short_lines" : "short_lines_sweep");
    check_registers(0);
  endtask

  // Every stream enabled. On every port, rounds of empty frames on channels
  // 1 to 3 inside a frame of channel 0 that holds one RAW8 line, all at the
  // packet spacing from one rx_clk edge: a frame start on channel 0, a frame
  // start and a frame end on channels 1, 2 and 3, the line and channel 0's
  // frame end. Eight descriptors are fetched ahead, enough for eight rounds.
  task automatic case_empty_frames(int rounds, int line_bytes);
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++) begin
      stream_setup(s, 4, 'h1000, 0, 'h8000);
      for (int d = 0; d < 16; d++)
        post_descriptors(s, 1, 0, allocate('h8000, 0));
    end
    for (int s = 0; s < 16; s++)
      wait_fetched(s, 8);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < rounds; r++) begin
        int frame = 500 + 16 * r + 4 * p;

        void'(send(p, 0, DT_FRAME_START, frame, 1));
        for (int vc = 1; vc < 4; vc++) begin
          void'(send(p, vc, DT_FRAME_START, frame + vc, 1));
          void'(send(p, vc, DT_FRAME_END, frame + vc, 1));
        end
        void'(send(p, 0, DT_RAW8, line_bytes, 1));
        void'(send(p, 0, DT_FRAME_END, frame, 1));
      end
    cameras_start_together();
    wait_quiet();
    report_overflows(rounds == 1 ? "empty_frames" : "empty_frames_run");
    check_registers(0);
  endtask

  // The pattern of starts_no_end four times over on every port, with the
  // frame ends at the packet spacing too: frame starts on channels 1 to 3,
  // frame starts on channel 0 with no frame end between them, a RAW8 line of
  // 64 bytes on channels 0 to 2 and frame ends on channels 0 to 3. The first
  // two frames of channel 0 in each round close with NO_END, and channel
  // 3's stream is disabled. Channel 0 takes twelve descriptors, so four of
  // them are fetched while the cameras send.
  task automatic case_starts_no_end_run();
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < 16; s++)
      if (s % 4 < 3) begin
        stream_setup(s, 4, 512, 0, 2 * 512);
        for (int f = 0; f < (s % 4 == 0 ? 12 : 4); f++)
          post_descriptors(s, 1, 0, allocate(2 * 512, 0));
      end
    for (int s = 0; s < 16; s++)
      if (s % 4 < 3)
        wait_fetched(s, s % 4 == 0 ? 8 : 4);

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 4; r++) begin
        int frame = 600 + 10 * r;

        for (int vc = 1; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_START, frame + 6 + vc, 1));
        for (int k = 0; k < 3; k++)
          void'(send(p, 0, DT_FRAME_START, frame + k, 1));
        for (int vc = 0; vc < 3; vc++)
          void'(send(p, vc, DT_RAW8, 64, 1));
        void'(send(p, 0, DT_FRAME_END, frame + 2, 1));
        for (int vc = 1; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_END, frame + 6 + vc, 1));
      end
    cameras_start_together();
    wait_quiet();
    report_overflows("starts_no_end_run");
    check_registers(0);
  endtask

  // A storm of frame starts on channel 0 of every port: a frame start, then
  // the given number more with no frame end, each closing the open frame
  // with NO_END, then a RAW8 line of 64 bytes and the frame end. Channel 1
  // has a frame around the storm, with a line of 64 bytes before it and one
  // after it. All four ports send from one rx_clk edge, one idle cycle
  // between packets. Channel 0's ring holds a descriptor for every frame.
  // The engine holds eight and fetches the next as the address generator
  // takes one, so the model binds a frame start that finds none fetched to
  // the next posted descriptor.
  task automatic case_starts_storm(int starts);
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int p = 0; p < PORTS; p++)
      model.streams[4 * p].binds_late = 1;
    for (int p = 0; p < PORTS; p++) begin
      stream_setup(4 * p, 6, 512, 0, 2 * 512);
      for (int f = 0; f <= starts; f++)
        post_descriptors(4 * p, 1, 0, allocate(2 * 512, 0));
      stream_setup(4 * p + 1, 3, 512, 0, 2 * 512);
      post_descriptors(4 * p + 1, 1, 0, allocate(2 * 512, 0));
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_fetched(4 * p, starts < 8 ? starts + 1 : 8);
      wait_fetched(4 * p + 1, 1);
    end

    foreach (cameras[p])
      cameras[p].paused = 1;
    for (int p = 0; p < PORTS; p++) begin
      void'(send(p, 1, DT_FRAME_START, 700 + p, 1));
      void'(send(p, 1, DT_RAW8, 64, 1));
      for (int k = 0; k <= starts; k++)
        void'(send(p, 0, DT_FRAME_START, 800 + k, 1));
      void'(send(p, 0, DT_RAW8, 64, 1));
      void'(send(p, 0, DT_FRAME_END, 800 + starts, 1));
      void'(send(p, 1, DT_RAW8, 64, 1));
      void'(send(p, 1, DT_FRAME_END, 700 + p, 1));
    end
    cameras_start_together();
    wait_quiet();
    for (int p = 0; p < PORTS; p++)
      model.streams[4 * p].binds_late = 0;
    report_overflows("starts_storm");
    check_registers(0);
  endtask

  // Frame starts with no frame end between them, in rounds that each start
  // the cameras at their own rx_clk period and phase against core_clk,
  // because a lost frame start can depend on where the lanes' meetings on
  // the context RAM fall against the packets. Each round starts from a
  // power-on reset, so that a failing round leaves the next one clean, and
  // sets rx_clk in a receive reset just ahead of its traffic, with the
  // phase measured at the edge where the cameras start. The phases are the
  // sixteen sixteenths of the core period in steps of seven, and the
  // periods 3.188 to 3.212 ns.
  localparam int PHASE_ROUNDS = 16;
  localparam int PHASE_RESET_EDGES = 24;
  localparam int PHASE_START_EDGES = 34;

  task automatic phase_round(string pattern, int round, output bit passed);
    int starts = pattern == "three" ? 3 : pattern == "seven_alone" ? 7 : 4;
    bit others = pattern == "three" || pattern == "four";
    int ports = pattern == "seven_alone" ? 1 : PORTS;
    real phase = ((7 * round + seed) % 16 + 0.5) / 16.0 * core_period;
    real period = 3.188 + 0.002 * ((5 * round + 3 * seed) % 13);

    error_mark = error_count;
    error_after_mark = "";
    boundary_fabric(255, 4095, 8);
    power_on_reset();
    for (int s = 0; s < STREAMS; s++) begin
      stream_setup(s, 3, 'h100, 0, 'h1000);
      for (int d = 0; d < 8; d++)
        post_descriptors(s, 1, 0, allocate('h1000, 0));
    end
    for (int s = 0; s < STREAMS; s++)
      wait_fetched(s, 8);

    // New period and phase while the receive side is quiet and in reset
    rx_reset_clear_of_edges();
    rx_reset_begin();
    rx_clock_retime(period, phase, PHASE_START_EDGES);
    repeat (PHASE_RESET_EDGES)
      @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1;

    // Payload bytes follow the packet number, which moves on by the seed
    packet_serial += random.range(1, 1000);
    for (int p = 0; p < ports; p++) begin
      if (others)
        for (int vc = 1; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_START, 60 + vc, 1));
      for (int k = 0; k < starts; k++)
        void'(send(p, 0, DT_FRAME_START, 50 + k, 1));
      for (int vc = 0; vc < (others ? 3 : 1); vc++)
        void'(send(p, vc, DT_RAW8, 64, 1));
      void'(send(p, 0, DT_FRAME_END, 50 + starts - 1, 1));
      if (others)
        for (int vc = 1; vc < 4; vc++)
          void'(send(p, vc, DT_FRAME_END, 60 + vc, 1));
    end
    repeat (PHASE_START_EDGES - PHASE_RESET_EDGES)
      @(posedge rx_clk);
    rx_clock_check_phase(phase);
    foreach (cameras[p])
      cameras[p].paused = 0;

    wait_quiet(4000);
    report_overflows("starts_no_end_phases");
    check_registers(0);
    passed = error_count == error_mark;
    note($sformatf("starts_no_end_phases %s round %0d: rx_clk %0.3f ns at phase %0.3f ns, %s", pattern, round,
                   period, phase, passed ? "passed"
                   : $sformatf("%0d errors, first: %s", error_count - error_mark, error_after_mark)));
  endtask

  task automatic case_starts_no_end_phases();
    string chosen = "all";
    string patterns[$] = '{"three", "four", "four_alone", "seven_alone"};
    string summary = "";
    int passed_rounds;
    bit passed;

    void'($value$plusargs("phase_pattern=%s", chosen));
    if (chosen != "all") begin
      if (!(chosen inside {"three", "four", "four_alone", "seven_alone"})) begin
        fail($sformatf("bench: no phase pattern %s", chosen));
        return;
      end
      patterns = '{chosen};
    end

    errors_end_run = 0;
    foreach (patterns[i]) begin
      passed_rounds = 0;
      for (int round = 0; round < PHASE_ROUNDS; round++) begin
        phase_round(patterns[i], round, passed);
        passed_rounds += passed;
      end
      summary = {summary, $sformatf(" %s %0d of %0d,", patterns[i], passed_rounds, PHASE_ROUNDS)};
    end
    errors_end_run = 1;
    note($sformatf("starts_no_end_phases: rounds passed:%s", summary.substr(0, summary.len() - 2)));
  endtask
