# Final database, netlist and constraints, then parasitics and timing

source flow/load.tcl
set ::clock_tree_built 1
load_design fill scenes

# Written before extraction, which drops the router's patches
save_stage final
set decaps [lmap vt {L R SL} {string cat ${decap_cell}_ASAP7_75t_$vt}]
set physical [lmap name [concat $tap_cell $fill_cells $decaps] {[ord::get_db] findMaster $name}]
write_verilog -remove_cells $physical $layout_dir/final.v
foreach mode {func shift} {
  set_mode ${mode}_ss
  write_sdc $layout_dir/final_$mode.sdc
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

if {[catch {report_constraint_problems} message]} {
  puts "flow: $message"
}
report_timing_summary $layout_dir/final_timing.txt
