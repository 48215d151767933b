# Design repair and detailed placement

source flow/load.tcl
load_design scan_stitch
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer on every port that switches, so that each port sees one known pin
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Timing at SS before the clock tree
estimate_parasitics -placement
report_constraint_problems
report_timing_summary $layout_dir/place_timing.txt

# Netlist for the equivalence check, without the taps
write_verilog -remove_cells [list [[ord::get_db] findMaster $tap_cell]] $layout_dir/place.v
save_stage place
