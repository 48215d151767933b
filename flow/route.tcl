# Global and detailed routing, with repair between them

source flow/load.tcl
load_design cts
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $layout_dir/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $layout_dir/congestion_after_repair.rpt

detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
check_antennas

report_timing_summary $layout_dir/route_timing.txt
save_stage route
