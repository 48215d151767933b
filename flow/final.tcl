# Final database, netlist, parasitics and timing

source flow/load.tcl
load_design fill
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef

report_constraint_problems
report_timing_summary $layout_dir/final_timing.txt
write_verilog -remove_cells [list [[ord::get_db] findMaster $tap_cell]] $layout_dir/final.v
save_stage final
