# Clock tree, then timing repair against the port budgets that follow it

source flow/load.tcl
load_design place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable

# Root tap for the control clock
# The divider and the test mux leave the balanced tree and hang on the
# core_clk pin's own net, so that the control tree starts early enough for
# its insertion cap. The phase register stays on the balanced tree.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach {pattern pin} {*u_divider.divided* CLK *u_divider.u_test_mux B1} {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $root
      incr found
    }
  }
  if {$found != 1} {
    error "root tap: $found instances match $pattern"
  }
}

# Port budgets count from the mean register arrival once the tree stands
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $layout_dir/cts_skew.txt
report_clock_latency > $layout_dir/cts_latency.txt
# Unloaded input bits read as open endpoints once their delays take a
# reference pin; they are reported here and left to sign-off.
if {[catch {report_constraint_problems} message]} {
  puts "flow: $message"
}
report_timing_summary $layout_dir/cts_timing.txt
save_stage cts
