`verilator_config

// Kit cell models, generated into the build folder
lint_off -file "*/kit_cells.v"

// Scan inputs are left open until the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/csidma.v" -match "*'scan_in'*"

// Reserved and ignored descriptor bits are read from the RAM but never used
lint_off -rule UNUSEDSIGNAL -file "*rtl/desc_engine.v" -match "*'ram_unused'*"
