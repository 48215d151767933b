// Unit testbench of the registers and counters: AXI4-Lite accesses with byte
// strobes, a read and a write in one cycle, counters, sticky interrupt bits
// and their clear, and the handshake gating.
`timescale 1ns/1ps

module csr_tb;

  localparam PACKERS = 2;

  // Both clocks come from the scheduler, so their common edges sample alike.
  logic core_clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic ctl_phase = 1'b1;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.5;
    forever begin
      ctl_clk = ~ctl_clk;
      #1.0;
    end
  end

  always @(posedge core_clk)
    ctl_phase <= ~ctl_phase;

  logic core_reset = 1'b1;
  logic ctl_reset = 1'b1;
  logic port_enable = 1'b0;

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rready = 1'b0;
  logic        irq;

  logic [15:0]      cfg_enable;
  logic [15:0]      cfg_unpack;
  logic [16*60-1:0] cfg_ring_base;
  logic [16*4-1:0]  cfg_ring_size;
  logic [16*16-1:0] cfg_prod_idx;
  logic [16*27-1:0] cfg_stride;
  logic [16*59-1:0] cfg_status_base;
  logic [19:0]      irq_enable;
  logic             irq_clear_valid;
  logic [19:0]      irq_clear_mask;
  logic [19:0]      irq_status;
  logic             irq_level;
  logic [15:0]      cnt_bad_completions;
  logic [16*16-1:0] cnt_port;
  logic [16*16-1:0] cnt_cons_idx;
  logic [16*16-1:0] cnt_frames_done;
  logic [16*16-1:0] cnt_frames_dropped;
  logic [16*16-1:0] cnt_lines_dropped;
  logic [16*3-1:0]  stream_status;

  logic [3:0]  ev_ecc_corrected = '0;
  logic [3:0]  ev_ecc_dropped = '0;
  logic [3:0]  ev_crc = '0;
  logic [3:0]  ev_overflow = '0;
  logic        ev_bad_completion = 1'b0;
  logic [15:0] ev_frame_done = '0;
  logic [15:0] ev_frame_dropped = '0;
  logic [15:0] ev_line_dropped = '0;
  logic [15:0] st_frame_open = '0;
  logic [15:0] st_fetch_error = '0;
  logic [15:0] ag_idle = 16'hffff;
  logic [15:0] de_idle = 16'hffff;

  // Descriptor engine stand-in: a stream runs from the cycle after ENABLE
  // finds it idle, and is idle again once ENABLE is cleared
  logic [15:0] engine_running = 16'h0;

  always @(posedge core_clk) begin
    engine_running <= cfg_enable & (engine_running | de_idle);
  end
  logic [15:0] wcb_busy = '0;

  csr_regs #(.PACKERS(PACKERS)) u_regs (
    .clk                 (ctl_clk),
    .reset               (ctl_reset),
    .test_en             (1'b0),
    .port_enable         (port_enable),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bvalid         (axil_bvalid),
    .axil_bresp          (axil_bresp),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rvalid         (axil_rvalid),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rready         (axil_rready),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .cfg_unpack          (cfg_unpack),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size       (cfg_ring_size),
    .cfg_prod_idx        (cfg_prod_idx),
    .cfg_stride          (cfg_stride),
    .cfg_status_base     (cfg_status_base),
    .irq_enable          (irq_enable),
    .irq_clear_valid     (irq_clear_valid),
    .irq_clear_mask      (irq_clear_mask),
    .irq_status          (irq_status),
    .irq_level           (irq_level),
    .cnt_bad_completions (cnt_bad_completions),
    .cnt_port            (cnt_port),
    .cnt_cons_idx        (cnt_cons_idx),
    .cnt_frames_done     (cnt_frames_done),
    .cnt_frames_dropped  (cnt_frames_dropped),
    .cnt_lines_dropped   (cnt_lines_dropped),
    .stream_status       (stream_status)
  );

  csr_counters u_counters (
    .clk                 (core_clk),
    .reset               (core_reset),
    .test_en             (1'b0),
    .ctl_phase           (ctl_phase),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_dropped      (ev_ecc_dropped),
    .ev_crc              (ev_crc),
    .ev_overflow         (ev_overflow),
    .ev_bad_completion   (ev_bad_completion),
    .ev_frame_done       (ev_frame_done),
    .ev_frame_dropped    (ev_frame_dropped),
    .ev_line_dropped     (ev_line_dropped),
    .st_frame_open       (st_frame_open),
    .st_fetch_error      (st_fetch_error),
    .ag_idle             (ag_idle),
    .de_idle             (de_idle & ~engine_running),
    .wcb_busy            (wcb_busy),
    .cfg_enable          (cfg_enable),
    .irq_enable          (irq_enable),
    .irq_clear_valid     (irq_clear_valid),
    .irq_clear_mask      (irq_clear_mask),
    .irq_status          (irq_status),
    .irq_level           (irq_level),
    .cnt_bad_completions (cnt_bad_completions),
    .cnt_port            (cnt_port),
    .cnt_cons_idx        (cnt_cons_idx),
    .cnt_frames_done     (cnt_frames_done),
    .cnt_frames_dropped  (cnt_frames_dropped),
    .cnt_lines_dropped   (cnt_lines_dropped),
    .stream_status       (stream_status)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Unknown bits out of reset, on the handshakes, the interrupt and the responses
  always @(posedge ctl_clk) begin
    if (!ctl_reset && !core_reset) begin
      check(!$isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq}),
            $sformatf("unknown handshake: awready %b wready %b bvalid %b arready %b rvalid %b irq %b", axil_awready,
                      axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq));
      check(!(axil_bvalid && $isunknown(axil_bresp)), $sformatf("write response %b", axil_bresp));
      check(!(axil_rvalid && $isunknown({axil_rresp, axil_rdata})),
            $sformatf("read response %b data %h", axil_rresp, axil_rdata));
    end
  end

  // AXI4-Lite master on ctl_clk. Inputs change at the falling edge and
  // handshakes are judged on the values that the rising edge will take.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int waited = 0;
    @(negedge ctl_clk);
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = ($urandom_range(0, 1) == 1);
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done) && waited < 50) begin
      #0.1;
      if (axil_awvalid && axil_awready)
        address_done = 1'b1;
      if (axil_wvalid && axil_wready)
        data_done = 1'b1;
      @(negedge ctl_clk);
      if (address_done)
        axil_awvalid = 1'b0;
      if (data_done)
        axil_wvalid = 1'b0;
      waited++;
    end
    axil_bready = 1'b1;
    while (!axil_bvalid && waited < 50) begin
      @(negedge ctl_clk);
      waited++;
    end
    check(axil_bvalid && axil_bresp == 2'b00, $sformatf("write response at %h", address));
    @(negedge ctl_clk);
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge ctl_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = ($urandom_range(0, 1) == 1);
    #0.1;
    while (!axil_arready && waited < 50) begin
      @(negedge ctl_clk);
      #0.1;
      waited++;
    end
    @(negedge ctl_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (!axil_rvalid && waited < 50) begin
      @(negedge ctl_clk);
      waited++;
    end
    check(axil_rvalid && axil_rresp == 2'b00, $sformatf("read response at %h", address));
    data = axil_rdata;
    @(negedge ctl_clk);
    axil_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    check(data == expected, $sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  // Register model: offsets and writable bits of the stream registers
  logic [31:0] model [logic [11:0]];

  function automatic logic [31:0] writable(input logic [11:0] address);
    logic [11:0] offset;
    if (address == 12'h014)
      return 32'h000f_ffff;
    if (address < 12'h100 || address >= 12'h500)
      return 32'h0;
    offset = (address - 12'h100) & 12'h3f;
    case (offset)
      12'h00: return 32'h0000_0003;
      12'h08: return 32'hffff_fff0;
      12'h0c: return 32'hffff_ffff;
      12'h10: return 32'h0000_000f;
      12'h14: return 32'h0000_ffff;
      12'h1c: return 32'hffff_ffe0;
      12'h20: return 32'hffff_ffe0;
      12'h24: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] mask;
    mask = writable(address) & strobe_bits(strobe);
    if (!model.exists(address))
      model[address] = 32'd0;
    model[address] = (model[address] & ~mask) | (data & mask);
  endtask

  function automatic logic [31:0] model_value(input logic [11:0] address);
    if (model.exists(address))
      return model[address];
    return 32'd0;
  endfunction

  // The configuration outputs must follow the model
  task automatic check_outputs();
    for (int s = 0; s < 16; s++) begin
      logic [11:0] base;
      base = 12'h100 + 12'(64 * s);
      check(cfg_enable[s] == model_value(base)[0] && cfg_unpack[s] == model_value(base)[1],
            $sformatf("stream %0d CTRL outputs", s));
      check({cfg_ring_base[s*60 +: 60], 4'd0} == {model_value(base + 12'h0c), model_value(base + 12'h08)},
            $sformatf("stream %0d ring base output", s));
      check(cfg_ring_size[s*4 +: 4] == model_value(base + 12'h10)[3:0], $sformatf("stream %0d ring size output", s));
      check(cfg_prod_idx[s*16 +: 16] == model_value(base + 12'h14)[15:0], $sformatf("stream %0d PROD_IDX output", s));
      check({cfg_stride[s*27 +: 27], 5'd0} == model_value(base + 12'h1c), $sformatf("stream %0d stride output", s));
      check({cfg_status_base[s*59 +: 59], 5'd0} == {model_value(base + 12'h24), model_value(base + 12'h20)},
            $sformatf("stream %0d status base output", s));
    end
    check(irq_enable == model_value(12'h014)[19:0], "IRQ_ENABLE output");
  endtask

  // One-cycle core events, driven at the core falling edge
  task automatic pulse(input int kind, input int index);
    @(negedge core_clk);
    case (kind)
      0: ev_ecc_corrected[index] = 1'b1;
      1: ev_ecc_dropped[index] = 1'b1;
      2: ev_crc[index] = 1'b1;
      3: ev_overflow[index] = 1'b1;
      4: ev_bad_completion = 1'b1;
      5: ev_frame_done[index] = 1'b1;
      6: ev_frame_dropped[index] = 1'b1;
      default: ev_line_dropped[index] = 1'b1;
    endcase
    @(negedge core_clk);
    ev_ecc_corrected = '0;
    ev_ecc_dropped = '0;
    ev_crc = '0;
    ev_overflow = '0;
    ev_bad_completion = 1'b0;
    ev_frame_done = '0;
    ev_frame_dropped = '0;
    ev_line_dropped = '0;
  endtask

  initial begin : watchdog
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : test
    logic [31:0] data;
    int port_expected [16];
    int stream_expected [4][16];
    int bad_expected;

    // Reset: the handshakes stay closed until port_enable
    repeat (4) @(posedge core_clk);
    @(negedge ctl_clk);
    ctl_reset = 1'b0;
    @(negedge core_clk);
    core_reset = 1'b0;
    @(negedge ctl_clk);
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_arvalid = 1'b1;
    #0.1;
    check(!axil_awready && !axil_wready && !axil_arready && !axil_bvalid && !axil_rvalid && !irq,
          "handshake open before port_enable");
    @(negedge ctl_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    port_enable = 1'b1;

    // Read-only words
    expect_read(12'h000, 32'h4353_4944);
    expect_read(12'h004, PACKERS);
    expect_read(12'h104, 32'h0000_0001);
    expect_read(12'h4c4, 32'h0000_0001);
    expect_read(12'h500, 32'h0);
    expect_read(12'hffc, 32'h0);

    // Every read-write word with random data and strobes, then unused and
    // read-only words, which must ignore writes
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 16; s++) begin
        for (int offset = 0; offset < 64; offset += 4) begin
          logic [11:0] address;
          logic [31:0] value;
          logic [3:0] strobe;
          address = 12'h100 + 12'(64 * s + offset);
          value = $urandom;
          strobe = (round == 0) ? 4'hf : 4'($urandom);
          if (writable(address) != 0 || $urandom_range(0, 3) == 0) begin
            axi_write(address, value, strobe);
            model_write(address, value, strobe);
          end
        end
      end
      begin
        logic [31:0] value;
        logic [3:0] strobe;
        value = $urandom;
        strobe = 4'($urandom);
        axi_write(12'h014, value, strobe);
        model_write(12'h014, value, strobe);
      end
    end
    axi_write(12'h000, 32'hffff_ffff, 4'hf);
    axi_write(12'h018, 32'hffff_ffff, 4'hf);
    axi_write(12'h800, 32'hffff_ffff, 4'hf);
    for (int s = 0; s < 16; s++)
      for (int offset = 0; offset < 64; offset += 4)
        expect_read(12'h100 + 12'(64 * s + offset),
                    (offset == 4) ? {29'd0, stream_status[s*3 +: 3]} : model_value(12'h100 + 12'(64 * s + offset)));
    expect_read(12'h014, model_value(12'h014));
    expect_read(12'h000, 32'h4353_4944);
    check_outputs();

    // A read and a write accepted in the same cycle: the read sees the write
    for (int k = 0; k < 4; k++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = 12'h11c + 12'(64 * k);
      value = $urandom;
      @(negedge ctl_clk);
      axil_awaddr = address;
      axil_awvalid = 1'b1;
      axil_wdata = value;
      axil_wstrb = 4'hf;
      axil_wvalid = 1'b1;
      axil_araddr = address;
      axil_arvalid = 1'b1;
      axil_bready = 1'b1;
      axil_rready = 1'b1;
      #0.1;
      check(axil_awready && axil_wready && axil_arready, "write and read not taken together");
      @(negedge ctl_clk);
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      model_write(address, value, 4'hf);
      while (!axil_rvalid)
        @(negedge ctl_clk);
      check(axil_rdata == model_value(address), $sformatf("read beside a write: %h, expected %h", axil_rdata, model_value(address)));
      @(negedge ctl_clk);
      axil_bready = 1'b0;
      axil_rready = 1'b0;
    end

    // Counters, with events in both core phases
    for (int n = 0; n < 400; n++) begin
      int kind;
      int index;
      kind = $urandom_range(0, 7);
      index = (kind < 4) ? $urandom_range(0, 3) : $urandom_range(0, 15);
      pulse(kind, index);
      if (kind < 4)
        port_expected[index * 4 + kind]++;
      else if (kind == 4)
        bad_expected++;
      else
        stream_expected[kind - 4][index]++;
      if ($urandom_range(0, 1) == 1)
        @(negedge core_clk);
    end
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        expect_read(12'h020 + 12'(16 * p + 4 * k), 32'(port_expected[p * 4 + k]));
    expect_read(12'h018, 32'(bad_expected));
    for (int s = 0; s < 16; s++) begin
      expect_read(12'h118 + 12'(64 * s), 32'(stream_expected[1][s]));
      expect_read(12'h128 + 12'(64 * s), 32'(stream_expected[1][s]));
      expect_read(12'h12c + 12'(64 * s), 32'(stream_expected[2][s]));
      expect_read(12'h130 + 12'(64 * s), 32'(stream_expected[3][s]));
    end

    // Saturating and wrapping counters
    for (int n = 0; n < 65540; n++) begin
      @(negedge core_clk);
      ev_line_dropped[3] = 1'b1;
      ev_frame_done[4] = 1'b1;
    end
    @(negedge core_clk);
    ev_line_dropped[3] = 1'b0;
    ev_frame_done[4] = 1'b0;
    expect_read(12'h130 + 12'(64 * 3), 32'h0000_ffff);
    expect_read(12'h128 + 12'(64 * 4), 32'((stream_expected[1][4] + 65540) % 65536));

    // Stream status bits; an enabled stream is never idle
    @(negedge core_clk);
    st_frame_open[7] = 1'b1;
    st_fetch_error[8] = 1'b1;
    ag_idle[9] = 1'b0;
    de_idle[10] = 1'b0;
    wcb_busy[11] = 1'b1;
    expect_read(12'h104 + 12'(64 * 7), {30'd1, ~engine_running[7]});
    expect_read(12'h104 + 12'(64 * 8), {29'd1, 1'b0, ~engine_running[8]});
    expect_read(12'h104 + 12'(64 * 9), 32'h0);
    expect_read(12'h104 + 12'(64 * 10), 32'h0);
    expect_read(12'h104 + 12'(64 * 11), 32'h0);
    expect_read(12'h104 + 12'(64 * 12), {31'd0, ~engine_running[12]});

    // Consume index restarts when the stream is enabled from idle
    axi_write(12'h100 + 12'(64 * 4), 32'h0, 4'hf);
    model_write(12'h100 + 12'(64 * 4), 32'h0, 4'hf);
    axi_write(12'h100 + 12'(64 * 4), 32'h1, 4'hf);
    model_write(12'h100 + 12'(64 * 4), 32'h1, 4'hf);
    expect_read(12'h118 + 12'(64 * 4), 32'h0);
    expect_read(12'h128 + 12'(64 * 4), 32'((stream_expected[1][4] + 65540) % 65536));
    axi_write(12'h100 + 12'(64 * 9), 32'h0, 4'hf);
    model_write(12'h100 + 12'(64 * 9), 32'h0, 4'hf);
    axi_write(12'h100 + 12'(64 * 9), 32'h1, 4'hf);
    model_write(12'h100 + 12'(64 * 9), 32'h1, 4'hf);
    expect_read(12'h118 + 12'(64 * 9), 32'(stream_expected[1][9]));

    // Interrupt: sticky bits, enable, clear with strobes
    axi_write(12'h010, 32'hffff_ffff, 4'hf);
    expect_read(12'h010, 32'h0);
    axi_write(12'h014, 32'h0000_0000, 4'hf);
    model_write(12'h014, 32'h0, 4'hf);
    pulse(5, 6);
    pulse(2, 1);
    expect_read(12'h010, 32'h0002_0040);
    check(!irq, "irq with no enable");
    axi_write(12'h014, 32'h0002_0000, 4'h4);
    model_write(12'h014, 32'h0002_0000, 4'h4);
    repeat (4) @(negedge ctl_clk);
    check(irq, "irq missing");
    axi_write(12'h010, 32'h0002_0040, 4'h1);
    expect_read(12'h010, 32'h0002_0000);
    check(irq, "irq cleared by a masked write");
    axi_write(12'h010, 32'h0002_0000, 4'h4);
    expect_read(12'h010, 32'h0);
    repeat (4) @(negedge ctl_clk);
    check(!irq, "irq after clear");

    // A clear and an event in the same core cycle: the bit stays. An event in
    // the next core cycle is kept too, so the clear acted exactly once.
    for (int k = 0; k < 2; k++) begin
      pulse(5, 2);
      expect_read(12'h010, 32'h0000_0004);
      fork
        axi_write(12'h010, 32'h0000_0004, 4'hf);
        begin
          @(negedge core_clk);
          while (!(irq_clear_valid && !ctl_phase))
            @(negedge core_clk);
          if (k == 0)
            ev_frame_done[2] = 1'b1;
          @(negedge core_clk);
          ev_frame_done[2] = (k == 1);
          @(negedge core_clk);
          ev_frame_done[2] = 1'b0;
        end
      join
      expect_read(12'h010, 32'h0000_0004);
      axi_write(12'h010, 32'h0000_0004, 4'hf);
      expect_read(12'h010, 32'h0);
    end

    // A clear and a read of IRQ_STATUS in the same cycle: the read sees the clear
    pulse(5, 3);
    expect_read(12'h010, 32'h0000_0008);
    @(negedge ctl_clk);
    axil_awaddr = 12'h010;
    axil_awvalid = 1'b1;
    axil_wdata = 32'h0000_0008;
    axil_wstrb = 4'hf;
    axil_wvalid = 1'b1;
    axil_araddr = 12'h010;
    axil_arvalid = 1'b1;
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    @(negedge ctl_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    while (!axil_rvalid)
      @(negedge ctl_clk);
    check(axil_rdata == 32'h0, $sformatf("IRQ_STATUS read beside its clear: %h", axil_rdata));
    @(negedge ctl_clk);
    axil_bready = 1'b0;
    axil_rready = 1'b0;

    // Port gating
    pulse(3, 1);
    repeat (4) @(negedge ctl_clk);
    check(irq, "irq missing for a port error");
    @(negedge ctl_clk);
    port_enable = 1'b0;
    #0.1;
    check(!irq && !axil_awready && !axil_arready, "outputs open with port_enable low");
    @(negedge ctl_clk);
    port_enable = 1'b1;

    check_outputs();
    $display("%0d checks", checks);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
