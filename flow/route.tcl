# Detailed routing and antenna check

source flow/load.tcl
set ::clock_tree_built 1
load_design decap scenes

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $crossing_layer $crossing_adjustment
global_route -congestion_report_file $layout_dir/congestion_route.rpt
report_congestion $layout_dir/congestion_route.rpt

# A few markers can stay where the router stopped improving, mostly at the
# macros' pin columns. A second pass starts from the routed design and
# works on those places.
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
set markers [route_markers $layout_dir/route_drc.rpt]
if {$markers > 0} {
  puts "flow: $markers markers after the first pass"
  detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
}
check_route_drc $layout_dir/route_drc.rpt

# Antennas
# The kit's LEF holds no antenna rules and no diode cell, so the check is
# expected to find nothing. Any net that it does find gets metal jumpers and
# a second detailed route.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
  check_route_drc $layout_dir/route_drc.rpt
  if {[check_antennas] > 0} {
    error "antenna violations remain after repair"
  }
}

estimate_parasitics -global_routing
report_timing_summary $layout_dir/route_timing.txt
save_stage route
