// Self-checking top-level testbench of csidma
`timescale 1ns/1ps

module csidma_tb;

  import csidma_ref::*;
  import csidma_check::*;
  import csidma_agents::*;

  // Run selection
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real core_period = 1.0;
  real rx_period = 3.2;
  real watchdog_ns = 200000.0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic test_mode = 1'b0;

  // Receive ports
  logic [31:0] csi_data [PORTS];
  logic csi_valid [PORTS];
  logic csi_sop [PORTS];

  // Packet fabric
  wire fab_up;
  wire fab_tx_valid;
  wire fab_tx_sop;
  wire fab_tx_eop;
  wire [255:0] fab_tx_data;
  logic fab_tx_ph_credit = 1'b0;
  logic [4:0] fab_tx_pd_credit = 5'd0;
  logic fab_tx_nph_credit = 1'b0;
  logic fab_rx_valid = 1'b0;
  logic fab_rx_sop = 1'b0;
  logic fab_rx_eop = 1'b0;
  logic [127:0] fab_rx_data = 128'd0;

  // AXI4-Lite
  logic [11:0] axil_awaddr = 12'd0;
  logic [11:0] axil_araddr = 12'd0;
  logic axil_awvalid = 1'b0;
  logic axil_wvalid = 1'b0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic axil_rready = 1'b0;
  logic [31:0] axil_wdata = 32'd0;
  logic [3:0] axil_wstrb = 4'd0;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire axil_arready;
  wire axil_rvalid;
  wire [1:0] axil_bresp;
  wire [1:0] axil_rresp;
  wire [31:0] axil_rdata;
  wire irq;
  wire ctl_phase;
  wire [39:0] scan_out;

  csidma dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .csi0_data(csi_data[0]),
    .csi0_valid(csi_valid[0]),
`ifndef CSIDMA_TB_NO_SOP
    .csi0_sop(csi_sop[0]),
`endif
    .csi1_data(csi_data[1]),
    .csi1_valid(csi_valid[1]),
`ifndef CSIDMA_TB_NO_SOP
    .csi1_sop(csi_sop[1]),
`endif
    .csi2_data(csi_data[2]),
    .csi2_valid(csi_valid[2]),
`ifndef CSIDMA_TB_NO_SOP
    .csi2_sop(csi_sop[2]),
`endif
    .csi3_data(csi_data[3]),
    .csi3_valid(csi_valid[3]),
`ifndef CSIDMA_TB_NO_SOP
    .csi3_sop(csi_sop[3]),
`endif
    .fab_up(fab_up),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_sop(fab_tx_sop),
    .fab_tx_eop(fab_tx_eop),
    .fab_tx_data(fab_tx_data),
    .fab_tx_ph_credit(fab_tx_ph_credit),
    .fab_tx_pd_credit(fab_tx_pd_credit),
    .fab_tx_nph_credit(fab_tx_nph_credit),
    .fab_rx_valid(fab_rx_valid),
    .fab_rx_sop(fab_rx_sop),
    .fab_rx_eop(fab_rx_eop),
    .fab_rx_data(fab_rx_data),
    .axil_awaddr(axil_awaddr),
    .axil_araddr(axil_araddr),
    .axil_awvalid(axil_awvalid),
    .axil_wvalid(axil_wvalid),
    .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid),
    .axil_rready(axil_rready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_awready(axil_awready),
    .axil_wready(axil_wready),
    .axil_bvalid(axil_bvalid),
    .axil_arready(axil_arready),
    .axil_rvalid(axil_rvalid),
    .axil_bresp(axil_bresp),
    .axil_rresp(axil_rresp),
    .axil_rdata(axil_rdata),
    .irq(irq),
    .ctl_phase(ctl_phase),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(40'd0),
    .scan_out(scan_out)
  );

  // Set-up from plusargs; the bench objects exist before the first clock edge
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    $timeformat(-9, 1, " ns", 12);
    build(seed);
    fabric.settings.trace = $test$plusargs("trace");
    foreach (csi_data[p]) begin
      csi_data[p] = 32'd0;
      csi_valid[p] = 1'b0;
      csi_sop[p] = 1'b0;
    end
  end

  always #(core_period / 2.0) core_clk = ~core_clk;

  // rx_clk starts at a seed-dependent phase, being asynchronous to core_clk.
  // rx_clock_retime parks it low after a falling edge and starts it again
  // with a rising edge at rx_clock_next_rise.
  bit rx_clock_parked = 0;
  realtime rx_clock_next_rise = 0.0;

  initial begin
    #(0.37 + (seed % 29) * 0.1);
    forever begin
      #(rx_period / 2.0) rx_clk = ~rx_clk;
      if (!rx_clk && rx_clock_parked) begin
        wait (!rx_clock_parked);
        #(rx_clock_next_rise - $realtime - rx_period / 2.0);
      end
    end
  end

  realtime core_edge_time = 0.0;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  // Cameras drive on the falling rx_clk edge, and the block takes each word
  // on the rising edge after
  realtime rx_edge_time = 0.0;

  always @(posedge rx_clk) begin
    rx_edge_time = $realtime;
    foreach (cameras[p])
      if (cameras[p] != null)
        cameras[p].sampled();
  end

  always @(negedge rx_clk) begin
    bit valid;
    bit sop;
    bit [31:0] data;
    rx_edge_time = $realtime;
    foreach (cameras[p]) begin
      if (cameras[p] == null)
        continue;
      cameras[p].step(valid, sop, data);
      csi_valid[p] = valid;
      csi_sop[p] = sop;
      csi_data[p] = data;
    end
  end

  // The fabric samples and drives on the falling core_clk edge
  always @(negedge core_clk) begin
    if (fabric != null) begin
      fabric.step(fab_up, fab_tx_valid, fab_tx_sop, fab_tx_eop, fab_tx_data);
      fab_tx_ph_credit = fabric.out_ph;
      fab_tx_pd_credit = fabric.out_pd;
      fab_tx_nph_credit = fabric.out_nph;
      fab_rx_valid = fabric.out_valid;
      fab_rx_sop = fabric.out_sop;
      fab_rx_eop = fabric.out_eop;
      fab_rx_data = fabric.out_data;
    end
  end

  // Outputs held low in reset, from the edges that the synchronizers take,
  // or from the first edge in test mode, which bypasses them
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int both_run_edges = 0;
  bit reset_applied = 0;
  logic previous_phase = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      core_run_edges <= 0;
    end else begin
      core_reset_edges <= 0;
      core_run_edges <= core_run_edges + 1;
    end
    if (!core_rst_n || !rx_rst_n)
      both_run_edges <= 0;
    else
      both_run_edges <= both_run_edges + 1;
  end

  always @(negedge core_clk) begin
    if (reset_applied && !core_rst_n) begin
      if (core_reset_edges >= (test_mode ? 1 : 4)
          && (ctl_phase || axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid || irq))
        fail($sformatf("control outputs in reset: phase %b awready %b wready %b arready %b bvalid %b rvalid %b irq %b",
                       ctl_phase, axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq));
      if (core_reset_edges >= (test_mode ? 1 : 5) && fab_up)
        fail("fab_up high in reset");
    end
    if (reset_applied && core_rst_n && core_run_edges > 40 && fab_up && ctl_phase == previous_phase)
      fail("ctl_phase does not toggle");
    previous_phase = ctl_phase;
  end

  // Watchdog
  initial begin
    // The stop and restart run and the receive reset run do all of their
    // cases in one run
    if ($test$plusargs("test=stream_stop") || $test$plusargs("test=reset_rx"))
      watchdog_ns = 400000.0;
    if ($test$plusargs("case=starts_no_end_phases"))
      watchdog_ns = 1000000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("error_limit=%d", error_limit));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // Errors stop the run early, so mutants fail fast. A case that counts its
  // failing rounds clears errors_end_run and bounds each round's time itself.
  bit errors_end_run = 1;

  always @(negedge core_clk)
    if (error_count >= error_limit && errors_end_run)
      finish_run();

  // Cases within a run, each with its own verdict line
  string case_running = "";
  int case_first_error;
  bit case_seen = 0;

  // A case named after its run stands for the whole run
  function automatic bit case_wanted(string name);
    return case_name == "" || case_name == name || case_name == test_name;
  endfunction

  function automatic void case_begin(string name);
    case_running = name;
    case_seen = 1;
    case_first_error = error_count;
    $display("CASE %s START at %0t", name, $realtime);
  endfunction

  function automatic void case_end();
    if (case_running == "")
      return;
    board.report_record_order(0);
    if (error_count == case_first_error)
      $display("CASE %s PASS", case_running);
    else if (case_first_error < error_messages.size())
      $display("CASE %s FAIL %0d errors, first: %s", case_running, error_count - case_first_error,
               error_messages[case_first_error]);
    else
      $display("CASE %s FAIL %0d errors", case_running, error_count - case_first_error);
    case_running = "";
  endfunction

  function automatic void finish_run();
    board.report_record_order(1, !case_seen || case_name == test_name);
    case_end();
    if (case_name == test_name)
      $display("CASE %s %s", test_name, error_count == 0 ? "PASS" : $sformatf("FAIL %0d errors, first: %s",
               error_count, error_messages.size() != 0 ? error_messages[0] : "none kept"));
    $display("RESULT %s seed %0d: %0d writes, %0d status records, %0d reads, %0d register reads, %0d errors", test_name,
             seed, fabric.writes, board.status_writes, fabric.read_requests, board.register_reads, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  `include "csidma_tb_control.svh"
  `include "csidma_tb_tests.svh"
  `include "csidma_tb_restart.svh"
  `include "csidma_tb_receive.svh"
  `include "csidma_tb_fetch.svh"
  `include "csidma_tb_frames.svh"

  initial begin
    #1;
    case (test_name)
      "workload": test_workload();
      "backlog": test_backlog();
      "formats": test_formats();
      "errors": test_errors();
      "completions": test_completions();
      "reset_core": test_reset_core();
      "reset_rx": test_reset_rx();
      "resets_random": test_resets_random();
      "overflow": test_overflow();
      "registers": test_registers();
      "no_descriptor": test_no_descriptor();
      "stream_stop": test_stream_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (case_name != "" && case_name != test_name && !case_seen)
      fail($sformatf("run %s has no case %s", test_name, case_name));
    board.final_check();
    finish_run();
  end

endmodule
