# Slew of every pin of one mode at one corner against the flow's aim, which
# lies below sign-off's limit so that a later change has room

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout_dir $::env(LAYOUT_DIR)
set sdc $::env([string toupper $mode]_SDC)

# The flow's aim in ps, 10% under sign-off's 0.32 ns
set slew_aim 290

proc lines_of {path} {
  set channel [open $path r]
  set lines {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# Layout and timing views; cell libraries first, so that times are in ps
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach lib [lines_of $::env(CELLS_DIR)/libs_$corner.txt] {
  read_liberty $lib
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_def $layout_dir/final.def
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
set ::clock_tree_built 1
read_sdc $sdc
read_spef $layout_dir/final.spef
set_propagated_clock [all_clocks]
set_max_transition $slew_aim [current_design]

# The worst pin, then every pin over the aim
sta::with_output_to_variable worst { report_check_types -max_slew }
sta::with_output_to_variable report { report_check_types -max_slew -violators }
set worst_line ""
foreach line [split $worst \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
    set worst_line "$pin at [format %.1f $slew] ps"
    break
  }
}
set over {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    lappend over "$pin [format %.1f $slew]"
  }
}
set name slew/$mode/$corner
if {$worst_line eq ""} {
  puts "FAIL $name no slew figure read"
  puts "0 passed, 1 failed"
} elseif {[llength $over] == 0} {
  puts "PASS $name worst $worst_line, aim $slew_aim ps"
  puts "1 passed, 0 failed"
} else {
  puts "FAIL $name [llength $over] pins over the aim of $slew_aim ps, worst $worst_line: [lrange $over 0 4]"
  puts "0 passed, 1 failed"
}
