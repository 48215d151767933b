`timescale 1ns/1ps

// Four-state reset check of the csidma top
module reset_x_tb;

  localparam real CORE_HALF = 0.5;
  localparam real RX_HALF = 1.6;
  localparam real RESET_NS = 64.0;
  localparam int CONTROL_LOW_EDGE = 4;
  localparam int FAB_UP_LOW_EDGE = 5;
  localparam int RELEASE_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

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

  // Control outputs under check
  wire [10:0] control = {fab_tx_valid, fab_tx_sop, fab_tx_eop, fab_up,
                         axil_awready, axil_wready, axil_arready,
                         axil_bvalid, axil_rvalid, irq, ctl_phase};
  wire [6:0] control_low = {axil_awready, axil_wready, axil_arready,
                            axil_bvalid, axil_rvalid, irq, ctl_phase};

  int checks = 0;
  int failures = 0;
  bit check_known = 1'b0;
  bit check_low = 1'b0;
  bit check_fab_up = 1'b0;
  bit phase_seen_low = 1'b0;
  bit phase_seen_high = 1'b0;

  // Sampled mid-cycle, away from both clock edges
  always @(negedge core_clk) begin
    if (check_known) begin
      checks++;
      if ($isunknown(control)) begin
        failures++;
        $error("control output unknown at %0.1f ns: fab_tx_valid=%b fab_tx_sop=%b fab_tx_eop=%b fab_up=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b irq=%b ctl_phase=%b",
               $realtime, fab_tx_valid, fab_tx_sop, fab_tx_eop, fab_up, axil_awready, axil_wready,
               axil_arready, axil_bvalid, axil_rvalid, irq, ctl_phase);
      end
    end
    if (check_low && control_low !== '0) begin
      failures++;
      $error("output not low in reset at %0.1f ns: awready=%b wready=%b arready=%b bvalid=%b rvalid=%b irq=%b ctl_phase=%b",
             $realtime, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq, ctl_phase);
    end
    if (check_fab_up && fab_up !== 1'b0) begin
      failures++;
      $error("output not low in reset at %0.1f ns: fab_up=%b", $realtime, fab_up);
    end
    if (check_known && !check_low) begin
      if (ctl_phase === 1'b0)
        phase_seen_low = 1'b1;
      if (ctl_phase === 1'b1)
        phase_seen_high = 1'b1;
    end
  end

  // ctl_phase marks exactly the core edges on which ctl_clk rises
  logic phase_before = 1'b0;
  logic ctl_before = 1'b0;

  always @(negedge core_clk) begin
    if (check_known) begin
      if (phase_before === 1'b1 && !(ctl_before === 1'b0 && dut.u_clocking.ctl_clk === 1'b1)) begin
        failures++;
        $error("ctl_phase high at %0.1f ns but ctl_clk did not rise", $realtime);
      end
      if (phase_before !== 1'b1 && ctl_before === 1'b0 && dut.u_clocking.ctl_clk === 1'b1) begin
        failures++;
        $error("ctl_clk rose at %0.1f ns on an edge that ctl_phase did not mark", $realtime);
      end
    end
    phase_before = ctl_phase;
    ctl_before = dut.u_clocking.ctl_clk;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // One reset of the specification's minimum length, then a run
  task automatic reset_and_run(input string name, input bit core, input bit rx);
    realtime fall;
    @(posedge core_clk);
    #0.2;
    fall = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (rx)
      rx_rst_n = 1'b0;
    core_cycles(CONTROL_LOW_EDGE);
    check_known = 1'b1;
    check_low = core;
    core_cycles(FAB_UP_LOW_EDGE - CONTROL_LOW_EDGE);
    check_fab_up = core;
    #(RESET_NS - ($realtime - fall));
    check_low = 1'b0;
    check_fab_up = 1'b0;
    check_known = 1'b0;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_cycles(RELEASE_CYCLES);
    check_known = 1'b1;
    phase_seen_low = 1'b0;
    phase_seen_high = 1'b0;
    core_cycles(RUN_CYCLES);
    if (!(phase_seen_low && phase_seen_high)) begin
      failures++;
      $error("%s: ctl_phase does not toggle after the reset", name);
    end
    $display("reset_x: %s done at %0.1f ns", name, $realtime);
  endtask

  initial begin
    // Both resets are low from time zero, so the first run starts from power-up
    reset_and_run("power-up reset", 1'b1, 1'b1);
    reset_and_run("core reset alone", 1'b1, 1'b0);
    reset_and_run("receive reset alone", 1'b0, 1'b1);
    reset_and_run("both resets", 1'b1, 1'b1);

    if (failures == 0)
      $display("reset_x: PASS, %0d checks", checks);
    else
      $error("reset_x: FAIL, %0d failures in %0d checks", failures, checks);
    $finish;
  end

endmodule
