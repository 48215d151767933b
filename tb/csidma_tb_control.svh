// AXI4-Lite master, resets, driver and camera helpers of the csidma testbench

  // AXI4-Lite master on core_clk. It samples at the falling edge of a cycle
  // in which ctl_phase is high, which sees what the coming ctl_clk edge will
  // see, and drives at the falling edge after that ctl_clk edge.
  bit axil_abort = 0;
  int axil_bready_delay = 0;
  int axil_rready_delay = 0;
  int axil_timeout = 400;
  bit axil_trace = 0;
  initial axil_trace = $test$plusargs("axil_trace");

  task automatic drive_point();
    do
      @(negedge core_clk);
    while (ctl_phase === 1'b1);
  endtask

  task automatic sample_point();
    do begin
      @(negedge core_clk);
      if (axil_abort)
        return;
    end while (ctl_phase !== 1'b1);
  endtask

  // Address and data of an idle channel carry noise, which the block must ignore
  function automatic void idle_write_bus();
    if (!axil_awvalid)
      axil_awaddr = random.next();
    if (!axil_wvalid) begin
      axil_wdata = random.next();
      axil_wstrb = random.next();
    end
  endfunction

  task automatic axil_write_timed(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit start_now,
                                  output realtime accepted);
    bit aw_done = 0;
    bit w_done = 0;
    bit b_done = 0;
    bit aw_seen;
    bit w_seen;
    bit b_seen;
    bit [1:0] response;
    int delay = axil_bready_delay;
    int waited = 0;
    accepted = 0;
    if (!start_now)
      drive_point();
    axil_awaddr = address;
    axil_awvalid = 1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1;
    axil_bready = delay == 0;
    while (!b_done) begin
      sample_point();
      if (axil_abort)
        break;
      aw_seen = axil_awvalid && axil_awready;
      w_seen = axil_wvalid && axil_wready;
      b_seen = axil_bready && axil_bvalid;
      response = axil_bresp;
      if (axil_bvalid && !(aw_done && w_done))
        fail($sformatf("axil_bvalid %s the write to 0x%03h was accepted", aw_seen || w_seen ? "in the cycle that" : "before",
                       address));
      if (aw_seen)
        aw_done = 1;
      if (w_seen)
        w_done = 1;
      if ((aw_seen || w_seen) && aw_done && w_done) begin
        accepted = $realtime;
        model.register_write(address, data, strobe);
        if (axil_trace)
          $display("TRACE %0t: axil write 0x%03h = 0x%08h strobe %b", $realtime, address, data, strobe);
      end
      if (b_seen) begin
        b_done = 1;
        if (response != 0)
          fail($sformatf("write to 0x%03h answered with response %0d", address, response));
      end
      waited++;
      if (waited > axil_timeout) begin
        fail($sformatf("write to 0x%03h not answered", address));
        break;
      end
      @(negedge core_clk);
      if (aw_seen)
        axil_awvalid = 0;
      if (w_seen)
        axil_wvalid = 0;
      if (aw_done && w_done && !b_done) begin
        if (delay > 0)
          delay--;
        axil_bready = delay == 0;
      end
      if (b_done)
        axil_bready = 0;
    end
    if (axil_abort || !b_done) begin
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_bready = 0;
    end
    idle_write_bus();
  endtask

  task automatic axil_read_timed(bit [11:0] address, bit start_now, output bit [31:0] data, output realtime accepted,
                                 output int edges);
    bit ar_done = 0;
    bit r_done = 0;
    bit ar_seen;
    bit r_seen;
    int delay = axil_rready_delay;
    int waited = 0;
    data = 0;
    accepted = 0;
    edges = 0;
    if (!start_now)
      drive_point();
    axil_araddr = address;
    axil_arvalid = 1;
    axil_rready = delay == 0;
    while (!r_done) begin
      sample_point();
      if (axil_abort)
        break;
      ar_seen = axil_arvalid && axil_arready;
      r_seen = axil_rready && axil_rvalid;
      if (axil_rvalid && !ar_done)
        fail($sformatf("axil_rvalid %s the read of 0x%03h was accepted", ar_seen ? "in the cycle that" : "before",
                       address));
      if (ar_seen) begin
        ar_done = 1;
        accepted = $realtime;
        edges = core_run_edges + 1;
      end
      if (r_seen) begin
        r_done = 1;
        data = axil_rdata;
        if (axil_trace)
          $display("TRACE %0t: axil read 0x%03h = 0x%08h", $realtime, address, data);
        if (axil_rresp != 0)
          fail($sformatf("read of 0x%03h answered with response %0d", address, axil_rresp));
      end
      waited++;
      if (waited > axil_timeout) begin
        fail($sformatf("read of 0x%03h not answered", address));
        break;
      end
      @(negedge core_clk);
      if (ar_seen)
        axil_arvalid = 0;
      if (ar_done && !r_done) begin
        if (delay > 0)
          delay--;
        axil_rready = delay == 0;
      end
      if (r_done)
        axil_rready = 0;
    end
    if (axil_abort || !r_done) begin
      axil_arvalid = 0;
      axil_rready = 0;
    end
    if (!axil_arvalid)
      axil_araddr = random.next();
  endtask

  // Threads share the master one transfer at a time on each channel
  bit write_lock = 0;
  bit read_lock = 0;

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    realtime accepted;
    while (write_lock)
      @(negedge core_clk);
    write_lock = 1;
    axil_write_timed(address, data, strobe, 0, accepted);
    write_lock = 0;
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    realtime accepted;
    int edges;
    while (read_lock)
      @(negedge core_clk);
    read_lock = 1;
    axil_read_timed(address, 0, data, accepted, edges);
    read_lock = 0;
  endtask

  task automatic reg_check(bit [11:0] address);
    bit [31:0] data;
    reg_read(address, data);
    if (!axil_abort)
      board.register_read(address, data);
  endtask

  function automatic bit [11:0] stream_register(int s, int offset);
    return 12'h100 + 64 * s + offset;
  endfunction

  // Every counter, status and configuration register
  task automatic check_registers(bit all_streams = 1);
    reg_check(12'h000);
    reg_check(12'h004);
    reg_check(12'h010);
    reg_check(12'h014);
    reg_check(12'h018);
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < 16; r += 4)
        reg_check(12'h020 + 16 * p + r);
    for (int s = 0; s < STREAMS; s++) begin
      if (!all_streams && !model.streams[s].enable && model.streams[s].cons_idx == 0
          && model.frames_dropped[s].value == 0 && model.lines_dropped[s].value == 0)
        continue;
      for (int r = 0; r <= 'h30; r += 4)
        reg_check(stream_register(s, r));
    end
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE within a few ctl_clk cycles
  task automatic check_irq();
    repeat (4)
      sample_point();
    if (irq !== model.irq_expected())
      fail($sformatf("irq is %b, IRQ_STATUS 0x%05h and IRQ_ENABLE 0x%05h", irq, model.irq_status, model.irq_enable));
  endtask

  // The first AXI4-Lite access right after a reset ends
  task automatic first_access(bit [11:0] address, string which);
    bit [31:0] data;
    realtime accepted;
    int edges;
    axil_read_timed(address, 1, data, accepted, edges);
    if (which == "core" && edges > 16)
      fail($sformatf("first read after core_rst_n accepted %0d core_clk edges after release", edges));
    board.register_read(address, data);
  endtask

  // Resets
  task automatic core_reset_pulse(realtime low_ns);
    axil_abort = 1;
    foreach (cameras[p])
      cameras[p].paused = 1;
    model.core_reset_asserted();
    core_rst_n = 0;
    #(low_ns);
    core_rst_n = 1;
    model.core_reset_released();
    axil_awvalid = 0;
    axil_wvalid = 0;
    axil_arvalid = 0;
    axil_bready = 0;
    axil_rready = 0;
    axil_abort = 0;
    axil_bready_delay = 0;
    axil_rready_delay = 0;
  endtask

  // test_mode changes at the falling core_clk edge before a ctl_clk rising
  // edge, where the divided clock is low, so that ctl_clk keeps its edges.
  // In a core reset the divided clock is held low and any falling edge
  // will do. The specification allows a change only while both resets are
  // asserted, or from 20 core cycles after both have been released.
  // Without the synchronizers a receive reset acts two rx_clk edges sooner,
  // so the model hears of each word two edges later.
  task automatic set_test_mode(bit value);
    if (core_rst_n)
      sample_point();
    else
      @(negedge core_clk);
    if (!(!core_rst_n && !rx_rst_n) && both_run_edges <= 20)
      fail($sformatf("bench: test_mode changes %0d core cycles after the resets were released, not 20 or more",
                     both_run_edges));
    test_mode = value;
    foreach (cameras[p])
      cameras[p].notice_delay = value ? 2 : 0;
  endtask

  // Out of test mode once both resets have been released for 20 core cycles
  task automatic leave_test_mode();
    while (both_run_edges < 24)
      @(negedge core_clk);
    set_test_mode(0);
  endtask

  // Call the first rising rx_clk edge at which rx_rst_n is low edge 0. The
  // words taken at edge -1 and before reach the FIFO, later ones do not.
  // The cameras tell the model of a word only at the edge that takes it,
  // so a reset that falls on an edge is a race of the bench.
  task automatic rx_reset_begin();
    realtime phase = $realtime - rx_edge_time;
    if (phase < 0.05 || phase > rx_period / 2.0 - 0.05)
      fail($sformatf("bench race: rx_rst_n falls %0.2f ns from an rx_clk edge", phase));
    rx_rst_n = 0;
    foreach (cameras[p]) begin
      cameras[p].cut();
      cameras[p].paused = 1;
      cameras[p].flush();
    end
    model.rx_reset();
  endtask

  // A reset that is not timed from rx_clk waits until it is 0.1 ns clear of
  // both edges, because the rx_clk phase follows the seed and a time taken
  // from core_clk can fall 0.03 ns after an edge. Resets timed 0.2 ns from
  // an edge, as in rx_reset_at_word, are not moved.
  task automatic rx_reset_clear_of_edges();
    realtime phase = $realtime - rx_edge_time;
    if (phase < 0.1 || phase > rx_period / 2.0 - 0.1) begin
      @(rx_clk);
      #(0.2);
    end
  endtask

  // Cameras start their next packet, after its idle cycle, so that its
  // header is taken at the eighth rx_clk edge after release
  task automatic cameras_resume_after_rx_reset();
    repeat (6)
      @(posedge rx_clk);
    foreach (cameras[p])
      cameras[p].paused = 0;
  endtask

  // rx_clk parked low in a receive reset and started again at a new period.
  // Its rising edge the given number of periods after the restart falls
  // the given phase after a core_clk rising edge. The task returns at the
  // first rising edge after the restart.
  task automatic rx_clock_retime(real period, real phase, int edges);
    realtime first_rise;
    real late;
    if (rx_rst_n)
      fail("bench: rx_clk retimed outside a receive reset");
    rx_clock_parked = 1;
    @(negedge rx_clk);
    rx_period = period;
    first_rise = $realtime + period;
    late = first_rise + edges * period - core_edge_time - phase;
    late -= core_period * $floor(late / core_period);
    rx_clock_next_rise = first_rise + core_period - late;
    rx_clock_parked = 0;
    @(posedge rx_clk);
  endtask

  // Called at a rising rx_clk edge. A core_clk edge in the same time step
  // may not have been seen yet, so the distance is taken around the period.
  function automatic void rx_clock_check_phase(real phase);
    real measured = $realtime - core_edge_time;
    real off = measured - phase;
    off -= core_period * $floor(off / core_period + 0.5);
    if (off > 0.1 || off < -0.1)
      fail($sformatf("bench: rx_clk rises %0.3f ns after core_clk, asked for %0.3f ns", measured, phase));
  endfunction

  // Both resets from power-up, with the reference model cleared. Outputs
  // are judged only once the reset has reached them.
  task automatic power_on_reset(realtime low_ns = 100.0);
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
    #(low_ns);
    rx_rst_n = 1;
    core_rst_n = 1;
    model.core_reset_released();
    repeat (40)
      @(negedge core_clk);
  endtask

  // Host memory layout
  localparam longint unsigned RING_REGION = 64'h0000_0040_0000_0000;
  localparam longint unsigned STATUS_REGION = 64'h0000_0050_0000_0000;
  longint unsigned next_buffer = 64'h0000_0002_0000_0000;
  int ring_generation [STREAMS] = '{default: 0};
  int ring_log2 [STREAMS] = '{default: 0};
  longint unsigned ring_at [STREAMS] = '{default: 0};
  longint unsigned status_at [STREAMS] = '{default: 0};
  int posted [STREAMS] = '{default: 0};
  longint unsigned frame_length [STREAMS] = '{default: 0};

  function automatic longint unsigned allocate(longint unsigned bytes, bit page_offset = 1);
    longint unsigned base = next_buffer;
    if (page_offset)
      base += 32 * random.range(0, 127);
    next_buffer = (base + bytes + 2 * 4096) / 4096 * 4096;
    return base;
  endfunction

  // Program a stream's registers and enable it, with an empty ring
  task automatic stream_setup(int s, int log2_entries, longint unsigned stride, bit unpack,
                              longint unsigned length);
    ring_generation[s]++;
    ring_at[s] = RING_REGION + s * 64'h10_0000 + ring_generation[s] * 64'h1_0000;
    status_at[s] = STATUS_REGION + s * 64'h10_0000 + ring_generation[s] * 64'h1_0000;
    ring_log2[s] = log2_entries;
    posted[s] = 0;
    frame_length[s] = length;
    reg_write(stream_register(s, 'h08), ring_at[s][31:0] | random.range(0, 15));
    reg_write(stream_register(s, 'h0C), ring_at[s][63:32]);
    reg_write(stream_register(s, 'h10), log2_entries);
    reg_write(stream_register(s, 'h1C), stride[31:0]);
    reg_write(stream_register(s, 'h20), status_at[s][31:0]);
    reg_write(stream_register(s, 'h24), status_at[s][63:32]);
    reg_write(stream_register(s, 'h14), 0);
    reg_write(stream_register(s, 'h00), {30'b0, unpack, 1'b1});
  endtask

  function automatic int ring_entries(int s);
    return 1 << (ring_log2[s] == 0 ? 1 : ring_log2[s]);
  endfunction

  // Place descriptors in the ring, waiting for room, then ring the doorbell
  task automatic post_descriptors(int s, int count, longint unsigned length = 0, longint unsigned buffer = 0,
                                  int generation = -1);
    longint unsigned slot;
    longint unsigned base;
    int waited;
    if (length == 0)
      length = frame_length[s];
    for (int i = 0; i < count; i++) begin
      waited = 0;
      while (posted[s] - model.streams[s].cons_idx >= ring_entries(s)) begin
        @(negedge core_clk);
        if (generation >= 0 && generation != traffic_generation)
          return;
        waited++;
        if (waited > 100000) begin
          fail($sformatf("stream %0d ring stays full", s));
          return;
        end
      end
      slot = ring_at[s] + 16 * (posted[s] % ring_entries(s));
      base = buffer != 0 ? buffer : allocate(length);
      memory.write_descriptor(slot, base | random.range(0, 31), length | random.range(0, 31));
      for (int b = 12; b < 16; b++)
        memory.write(slot + b, random.next());
      posted[s]++;
    end
    if (generation >= 0 && generation != traffic_generation)
      return;
    reg_write(stream_register(s, 'h14), posted[s] & 16'hFFFF);
  endtask

  // Camera packets. Between packets a real link spends time on its low-power
  // transitions, so packets are spaced by default_gap rx_clk cycles unless a
  // run asks for back-to-back packets.
  int packet_serial = 0;
  int default_gap = 24;

  function automatic csi_packet make_packet(int port, int vc, int dt, int word_count, int gap);
    csi_packet packet = new();
    packet.id = packet_serial++;
    packet.port = port;
    packet.vc = vc;
    packet.dt = dt;
    packet.word_count = word_count;
    packet.gap = gap < 0 ? default_gap : gap;
    packet.spare_bits = random.next();
    if (is_long(dt))
      line_payload(packet.stream(), packet.id, 0, word_count, packet.payload);
    return packet;
  endfunction

  function automatic csi_packet send(int port, int vc, int dt, int word_count, int gap = -1);
    csi_packet packet = make_packet(port, vc, dt, word_count, gap);
    cameras[port].queue.push_back(packet);
    return packet;
  endfunction

  function automatic void send_frame(int port, int vc, int number, int lines, int dt, int word_count, int gap = -1);
    void'(send(port, vc, DT_FRAME_START, number, gap));
    for (int i = 0; i < lines; i++)
      void'(send(port, vc, dt, word_count, gap));
    void'(send(port, vc, DT_FRAME_END, number, gap));
  endfunction

  // Waiting
  task automatic wait_fetched(int s, int count, int timeout_ns = 40000);
    int waited = 0;
    while (model.streams[s].fetched.size() < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail($sformatf("stream %0d has %0d of %0d descriptors fetched", s, model.streams[s].fetched.size(), count));
        return;
      end
    end
  endtask

  task automatic wait_cameras(int timeout_ns = 100000);
    int waited = 0;
    bit busy = 1;
    while (busy) begin
      busy = 0;
      foreach (cameras[p])
        if (!cameras[p].idle())
          busy = 1;
      if (!busy)
        break;
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        fail("cameras still sending");
        return;
      end
    end
  endtask

  // Cameras done, every closed frame has its record, the fabric is idle
  task automatic wait_quiet(int timeout_ns = 40000);
    int waited = 0;
    wait_cameras();
    while (!(model.quiet() && fabric.quiet())) begin
      @(negedge core_clk);
      waited++;
      if (waited > timeout_ns / core_period) begin
        foreach (model.streams[s])
          foreach (model.streams[s].closing[i])
            fail($sformatf("still waiting for the status record of %s", model.streams[s].closing[i].describe()));
        if (!fabric.quiet())
          fail($sformatf("fabric busy: %0d reads outstanding", fabric.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_ns(real ns);
    #(ns);
  endtask
