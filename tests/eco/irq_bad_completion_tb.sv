`timescale 1ns/1ps

// IRQ_STATUS bit 20 (BAD_COMPLETION) at the ports of the csidma top
module irq_bad_completion_tb;

  localparam real CORE_HALF = 0.5;
  localparam real RX_HALF = 1.6;
  localparam real RESET_NS = 64.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int HANDSHAKE_EDGES = 64;
  localparam int SETTLE_CYCLES = 32;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] BAD_COMPLETIONS = 12'h018;
  localparam logic [31:0] BAD_COMPLETION_BIT = 32'h0010_0000;
  localparam logic [31:0] ENABLE_BITS = 32'h000F_FFFF;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [31:0]  csi_data [4];
  logic [3:0]   csi_valid = '0;
  logic [3:0]   csi_sop = '0;
  logic         fab_tx_ph_credit = 1'b0;
  logic [4:0]   fab_tx_pd_credit = '0;
  logic         fab_tx_nph_credit = 1'b0;
  logic         fab_rx_valid = 1'b0;
  logic         fab_rx_sop = 1'b0;
  logic         fab_rx_eop = 1'b0;
  logic [127:0] fab_rx_data = '0;
  logic [11:0]  axil_awaddr = '0;
  logic [11:0]  axil_araddr = '0;
  logic         axil_awvalid = 1'b0;
  logic         axil_wvalid = 1'b0;
  logic         axil_bready = 1'b1;
  logic         axil_arvalid = 1'b0;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;

  wire          fab_up;
  wire          fab_tx_valid;
  wire          fab_tx_sop;
  wire          fab_tx_eop;
  wire [255:0]  fab_tx_data;
  wire          axil_awready;
  wire          axil_wready;
  wire          axil_bvalid;
  wire          axil_arready;
  wire          axil_rvalid;
  wire [1:0]    axil_bresp;
  wire [1:0]    axil_rresp;
  wire [31:0]   axil_rdata;
  wire          irq;
  wire          ctl_phase;
  wire [39:0]   scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;

  initial begin
    for (int port = 0; port < 4; port++)
      csi_data[port] = '0;
  end

  csidma dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .csi0_data         (csi_data[0]),
    .csi0_valid        (csi_valid[0]),
    .csi0_sop          (csi_sop[0]),
    .csi1_data         (csi_data[1]),
    .csi1_valid        (csi_valid[1]),
    .csi1_sop          (csi_sop[1]),
    .csi2_data         (csi_data[2]),
    .csi2_valid        (csi_valid[2]),
    .csi2_sop          (csi_sop[2]),
    .csi3_data         (csi_data[3]),
    .csi3_valid        (csi_valid[3]),
    .csi3_sop          (csi_sop[3]),
    .fab_up            (fab_up),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_sop        (fab_tx_sop),
    .fab_tx_eop        (fab_tx_eop),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_ph_credit  (fab_tx_ph_credit),
    .fab_tx_pd_credit  (fab_tx_pd_credit),
    .fab_tx_nph_credit (fab_tx_nph_credit),
    .fab_rx_valid      (fab_rx_valid),
    .fab_rx_sop        (fab_rx_sop),
    .fab_rx_eop        (fab_rx_eop),
    .fab_rx_data       (fab_rx_data),
    .axil_awaddr       (axil_awaddr),
    .axil_araddr       (axil_araddr),
    .axil_awvalid      (axil_awvalid),
    .axil_wvalid       (axil_wvalid),
    .axil_bready       (axil_bready),
    .axil_arvalid      (axil_arvalid),
    .axil_rready       (axil_rready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_awready      (axil_awready),
    .axil_wready       (axil_wready),
    .axil_bvalid       (axil_bvalid),
    .axil_arready      (axil_arready),
    .axil_rvalid       (axil_rvalid),
    .axil_bresp        (axil_bresp),
    .axil_rresp        (axil_rresp),
    .axil_rdata        (axil_rdata),
    .irq               (irq),
    .ctl_phase         (ctl_phase),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int failures = 0;
  bit watch_irq = 1'b0;
  bit irq_reported = 1'b0;

  initial begin
    #(TIMEOUT_NS);
    $fatal(1, "ECO_BENCH timeout at %0.1f ns", $realtime);
  end

  // irq must stay low, since only bit 20 is ever set and it drives no interrupt
  always @(negedge core_clk) begin
    if (watch_irq && irq !== 1'b0 && !irq_reported) begin
      failures++;
      $error("irq is %b at %0.1f ns", irq, $realtime);
    end
    irq_reported = (irq !== 1'b0);
  end

  // Control clock timing
  // Outputs are read in the core cycle that ends on a ctl_clk rising edge,
  // and inputs change just after that edge.
  task automatic sample_point();
    int cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 8)
        $fatal(1, "ctl_phase is not toggling at %0.1f ns", $realtime);
    end while (ctl_phase !== 1'b1);
  endtask

  task automatic control_edge();
    sample_point();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic check_value(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      failures++;
      $error("%s: read 0x%08h, expected 0x%08h", name, seen, expected);
    end
    else
      $display("eco_bench: %s: 0x%08h", name, seen);
  endtask

  // AXI4-Lite master
  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes);
    bit address_taken;
    bit data_taken;
    bit response;
    int edges = 0;

    control_edge();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobes;
    axil_wvalid = 1'b1;

    forever begin
      sample_point();
      if ($isunknown({axil_awready, axil_wready, axil_bvalid}))
        $fatal(1, "write handshake unknown at %0.1f ns", $realtime);
      address_taken = axil_awvalid && axil_awready;
      data_taken = axil_wvalid && axil_wready;
      response = axil_bvalid;
      if (response && axil_bresp !== 2'b00) begin
        failures++;
        $error("write of 0x%03h: bresp %b", address, axil_bresp);
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (address_taken)
        axil_awvalid = 1'b0;
      if (data_taken)
        axil_wvalid = 1'b0;
      if (response)
        break;
      edges++;
      if (edges > HANDSHAKE_EDGES)
        $fatal(1, "write of 0x%03h not completed at %0.1f ns", address, $realtime);
    end
    if (axil_awvalid || axil_wvalid) begin
      failures++;
      $error("write of 0x%03h: response before the address and data were taken", address);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    bit response;
    int edges = 0;

    control_edge();
    axil_araddr = address;
    axil_arvalid = 1'b1;

    forever begin
      sample_point();
      if ($isunknown({axil_arready, axil_rvalid}))
        $fatal(1, "read handshake unknown at %0.1f ns", $realtime);
      address_taken = axil_arvalid && axil_arready;
      response = axil_rvalid;
      data = axil_rdata;
      if (response && axil_rresp !== 2'b00) begin
        failures++;
        $error("read of 0x%03h: rresp %b", address, axil_rresp);
      end
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (address_taken)
        axil_arvalid = 1'b0;
      if (response)
        break;
      edges++;
      if (edges > HANDSHAKE_EDGES)
        $fatal(1, "read of 0x%03h not completed at %0.1f ns", address, $realtime);
    end
  endtask

  task automatic expect_register(input string name, input logic [11:0] address,
                                 input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check_value(name, data, expected);
  endtask

  // Completion ingress
  // The header carries type 0x4A, the length in words, the tag, offset 0
  // and status 0. The data bus holds a junk pattern during a gap rather
  // than X, to keep X pessimism of the netlist out of the result.
  task automatic send_completion(input logic [7:0] tag, input int descriptors, input int gap);
    logic [127:0] header;
    header = '0;
    header[7:0] = 8'h4A;
    header[17:8] = 10'(4 * descriptors);
    header[25:18] = tag;

    @(posedge core_clk);
    #(DRIVE_DELAY);
    fab_rx_valid = 1'b1;
    fab_rx_sop = 1'b1;
    fab_rx_eop = 1'b0;
    fab_rx_data = header;
    core_cycles(1);

    if (gap > 0) begin
      fab_rx_valid = 1'b0;
      fab_rx_sop = 1'b0;
      fab_rx_data = {4{32'h5A5A_A5A5}};
      core_cycles(gap);
    end

    for (int beat = 0; beat < descriptors; beat++) begin
      fab_rx_valid = 1'b1;
      fab_rx_sop = 1'b0;
      fab_rx_eop = (beat == descriptors - 1);
      fab_rx_data = {32'h0, 32'h0000_1000, 32'h0, 24'h0, tag};
      core_cycles(1);
    end

    fab_rx_valid = 1'b0;
    fab_rx_eop = 1'b0;
    fab_rx_data = '0;
  endtask

  initial begin
    int cycles;

    // Reset
    // Both resets are held for the minimum low time from the start, with
    // both clocks running, and released together.
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    cycles = 0;
    while (fab_up !== 1'b1) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 32)
        $fatal(1, "fab_up did not rise after reset");
    end
    watch_irq = 1'b1;

    // Check 1: after reset
    expect_register("check 1: ID", ID, 32'h4353_4944);
    expect_register("check 1: IRQ_STATUS after reset", IRQ_STATUS, 32'h0);
    expect_register("check 1: BAD_COMPLETIONS after reset", BAD_COMPLETIONS, 32'h0);
    expect_register("check 1: IRQ_ENABLE after reset", IRQ_ENABLE, 32'h0);

    // Check 2: unknown tag
    // No stream is enabled, so no tag is outstanding.
    send_completion(8'd5, 1, 0);
    core_cycles(SETTLE_CYCLES);
    expect_register("check 2: BAD_COMPLETIONS after one bad completion", BAD_COMPLETIONS, 32'd1);
    expect_register("check 2: IRQ_STATUS after one bad completion", IRQ_STATUS, BAD_COMPLETION_BIT);

    write_register(IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    expect_register("check 2: IRQ_ENABLE after writing all ones", IRQ_ENABLE, ENABLE_BITS);
    core_cycles(SETTLE_CYCLES);
    expect_register("check 2: IRQ_STATUS with all enables set", IRQ_STATUS, BAD_COMPLETION_BIT);

    // Check 3: clear and set again
    write_register(IRQ_STATUS, ~BAD_COMPLETION_BIT, 4'hF);
    expect_register("check 3: IRQ_STATUS after a write with bit 20 clear", IRQ_STATUS, BAD_COMPLETION_BIT);

    write_register(IRQ_STATUS, BAD_COMPLETION_BIT, 4'b0100);
    expect_register("check 3: IRQ_STATUS after a write with bit 20 set", IRQ_STATUS, 32'h0);

    send_completion(8'd17, 2, 3);
    core_cycles(SETTLE_CYCLES);
    expect_register("check 3: BAD_COMPLETIONS after a second bad completion", BAD_COMPLETIONS, 32'd2);
    expect_register("check 3: IRQ_STATUS after a second bad completion", IRQ_STATUS, BAD_COMPLETION_BIT);
    core_cycles(SETTLE_CYCLES);

    if (failures == 0) begin
      $display("ECO_BENCH PASS");
      $finish;
    end
    $fatal(1, "ECO_BENCH FAIL, %0d mismatches", failures);
  end

endmodule
