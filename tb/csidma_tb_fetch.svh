// Cases of the csidma testbench for descriptor read tags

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
