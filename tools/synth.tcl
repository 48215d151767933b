# Synthesis of csidma with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment, as tools/tools.mk sets them.

proc lines_of {path} {
  set channel [open $path r]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines [lindex $line 0]
    }
  }
  close $channel
  return $lines
}

set top $env(DESIGN_TOP)
set out $env(SYNTH_DIR)
set cells $env(CELL_LIST_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# Libraries: approved cells at SS in LVT, RVT and SLVT, then the macros
foreach lib [lines_of $cells/libs_ss.txt] {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use -quiet [lines_of $cells/dont_use.txt]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, so that the sign-off proof against the RTL
# pairs every one of them. Constant and equal registers are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The netlist is written flat: every cell then carries its full path, which
# the constraints, the macro placement and the scan scripts query. The
# macros, clock gates, divider mux and synchronizers stay as instantiated.
read_rtl -top $top -ignore_assertions {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
