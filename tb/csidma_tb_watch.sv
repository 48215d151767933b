// Design watch of the four-state runs, bound into csidma_tb from here
`timescale 1ns/1ps

// CONS_IDX, FRAMES_DONE and IRQ_STATUS show at the ports only through AXI
// reads, far too coarse for the order of a status record against them, and
// the stop sweeps need to know which design cycle they reached. This module
// reads those values inside the design and never drives anything. Sign-off
// runs the bench without it, since its bench may not reach inside the design.
module csidma_tb_watch (
  input logic             core_clk,
  input logic             reset_applied,
  input logic             core_reset,
  input logic             fab_tx_valid,
  input logic             fab_tx_sop,
  input logic             fab_tx_eop,
  input logic [255:0]     fab_tx_data,
  input logic             irq,
  input logic [16*16-1:0] cons_idx,
  input logic [16*16-1:0] frames_done,
  input logic [19:0]      irq_status,
  input logic [19:0]      irq_enable,
  input logic [4*4-1:0]   ag_state,
  input logic [4*4-1:0]   ag_stream,
  input logic [4*3-1:0]   ag_kind,
  input logic [15:0]      ag_queued,
  input logic [15:0]      ag_enable,
  input logic [15:0]      stream_idle,
  input logic [16*4-1:0]  ring_size
);

  import csidma_agents::*;

  // The address generator has one lane a port: watch the lane of the probe's stream
  int lane;
  logic [4*4-1:0] state_seen [2];
  logic [4*4-1:0] stream_seen [2];
  logic [4*3-1:0] kind_seen [2];

  always @(negedge core_clk) begin
    board.order_step(reset_applied && core_reset === 1'b0, fab_tx_valid, fab_tx_sop, fab_tx_eop, fab_tx_data,
                     cons_idx, frames_done, irq_status, irq_enable, irq);
    lane = probe.stream < 0 ? 0 : probe.stream / 4;
`ifdef CSIDMA_TB_NO_LANES
    // The single address generator of releases up to 3.1 reads a frame
    // start two cycles before the cycle that matches a lane's start cycle.
    // Its view is delayed by those two cycles, so that the sweeps' offsets
    // mean the same on both.
    probe.step(core_reset === 1'b0, state_seen[1][4*lane +: 4], stream_seen[1][4*lane +: 4],
               kind_seen[1][3*lane +: 3], ag_queued, ag_enable, stream_idle, ring_size);
    state_seen[1] = state_seen[0];
    stream_seen[1] = stream_seen[0];
    kind_seen[1] = kind_seen[0];
    state_seen[0] = ag_state;
    stream_seen[0] = ag_stream;
    kind_seen[0] = ag_kind;
`else
    probe.step(core_reset === 1'b0, ag_state[4*lane +: 4], ag_stream[4*lane +: 4], ag_kind[3*lane +: 3],
               ag_queued, ag_enable, stream_idle, ring_size);
`endif
  end

endmodule

bind csidma_tb csidma_tb_watch watch (
  .core_clk      (core_clk),
  .reset_applied (reset_applied),
  .core_reset    (dut.core_reset),
  .fab_tx_valid  (fab_tx_valid),
  .fab_tx_sop    (fab_tx_sop),
  .fab_tx_eop    (fab_tx_eop),
  .fab_tx_data   (fab_tx_data),
  .irq           (irq),
  .cons_idx      (dut.cnt_cons_idx),
  .frames_done   (dut.cnt_frames_done),
  .irq_status    (dut.irq_status),
  .irq_enable    (dut.irq_enable),
`ifdef CSIDMA_TB_NO_LANES
  .ag_state      ({4{dut.u_addr_gen.state}}),
  .ag_stream     ({4{dut.u_addr_gen.req_stream}}),
  .ag_kind       ({4{dut.u_addr_gen.req_kind}}),
  // No queue a port, so a frame start counts as queued from the probe's arm
  .ag_queued     (16'hffff),
`else
  .ag_state      ({dut.u_addr_gen.g_lane[3].u_lane.state, dut.u_addr_gen.g_lane[2].u_lane.state,
                   dut.u_addr_gen.g_lane[1].u_lane.state, dut.u_addr_gen.g_lane[0].u_lane.state}),
  .ag_stream     ({2'd3, dut.u_addr_gen.g_lane[3].u_lane.work_channel, 2'd2, dut.u_addr_gen.g_lane[2].u_lane.work_channel,
                   2'd1, dut.u_addr_gen.g_lane[1].u_lane.work_channel, 2'd0, dut.u_addr_gen.g_lane[0].u_lane.work_channel}),
  .ag_kind       ({dut.u_addr_gen.g_lane[3].u_lane.work_kind, dut.u_addr_gen.g_lane[2].u_lane.work_kind,
                   dut.u_addr_gen.g_lane[1].u_lane.work_kind, dut.u_addr_gen.g_lane[0].u_lane.work_kind}),
  .ag_queued     (dut.u_addr_gen.ag_req_queued),
`endif
  .ag_enable     (dut.u_addr_gen.cfg_enable),
  .stream_idle   (dut.stream_idle),
  .ring_size     (dut.u_csr_regs.cfg_ring_size)
);
