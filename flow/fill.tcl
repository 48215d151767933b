# Filler cells in the free sites

source flow/load.tcl
load_design eco

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
save_stage fill
