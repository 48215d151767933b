`verilator_config

// Kit cell models, generated into the build folder
lint_off -file "*/kit_cells.v"

// Scan inputs are left open until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/csidma.v" -match "*'scan_in'*"
