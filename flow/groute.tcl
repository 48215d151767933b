# Global routing with timing repair, judged before detailed routing

source flow/load.tcl
set ::clock_tree_built 1
load_design cts scenes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $crossing_layer $crossing_adjustment
file delete -force $layout_dir/congestion.rpt $layout_dir/congestion_after_repair.rpt
global_route -congestion_report_file $layout_dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The route after repair, judged before detailed routing
global_route -congestion_report_file $layout_dir/congestion_after_repair.rpt
report_congestion $layout_dir/congestion_after_repair.rpt

estimate_parasitics -global_routing
report_timing_summary $layout_dir/groute_timing.txt
save_stage groute
