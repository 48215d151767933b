{
  "top": "csidma",
  "files": ["rtl/addr_chunk_table.v", "rtl/addr_gen.v", "rtl/addr_lane.v", "rtl/addr_split_adder.v", "rtl/addr_stream_regs.v", "rtl/clock_divider.v", "rtl/clock_gate.v", "rtl/csi_beat_builder.v", "rtl/csi_crc16.v", "rtl/csi_ecc.v", "rtl/csi_line_length.v", "rtl/csi_packer.v", "rtl/csi_packer_lane.v", "rtl/csi_rx.v", "rtl/csi_unpack.v", "rtl/csidma.v", "rtl/csidma_clocking.v", "rtl/csr_counters.v", "rtl/csr_event_counter.v", "rtl/csr_regs.v", "rtl/csr_word.v", "rtl/ctx_ram.v", "rtl/desc_completion.v", "rtl/desc_engine.v", "rtl/desc_ram.v", "rtl/desc_sequencer.v", "rtl/egress.v", "rtl/egress_arbiter.v", "rtl/egress_credits.v", "rtl/egress_split.v", "rtl/reset_mux.v", "rtl/reset_sync.v", "rtl/rx_fifo.v", "rtl/sync_bit.v", "rtl/wcb.v", "rtl/wcb_front.v", "rtl/wcb_ram.v", "rtl/wcb_read_port.v", "rtl/wcb_request_channel.v", "rtl/wcb_write_arbiter.v"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "rx_clk", "period_ns": 3.2, "target_ns": 3.2}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rx_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "csidma_tb", "files": ["tb/csidma_ref.sv", "tb/csidma_scoreboard.sv", "tb/csidma_agents.sv", "tb/csidma_tb.sv"], "inc": ["tb"], "data": [],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=backlog", "+test=formats", "+test=errors", "+test=completions", "+test=reset_core", "+test=reset_rx", "+test=resets_random +verilator+rand+reset+2", "+test=overflow", "+test=registers", "+test=no_descriptor", "+test=stream_stop"]},
  "spec": "doc/spec.rst",
  "model": "tb/csidma_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
