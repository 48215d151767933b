# Engineering changes on the routed database, in rounds

source flow/load.tcl
set ::clock_tree_built 1
load_design route scenes
set block [ord::get_db_block]

# What fails on extracted wires: slew and capacitance limits, hold within the
# hold margin, setup within the setup margin. The margins cover the
# difference between the flow's extraction and sign-off's.
proc failing_scenes {} {
  global scene_names eco_hold_margin eco_setup_margin
  set failing {}
  foreach scene $scene_names {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "flow: eco %-8s setup %7.1f ps, hold %7.1f ps" $scene $setup $hold]
    if {$setup < $eco_setup_margin} {
      lappend failing setup
    }
    if {$hold < $eco_hold_margin} {
      lappend failing hold
    }
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "flow: eco $slews slew and $caps capacitance violations"
  if {$slews + $caps > 0} {
    lappend failing design
  }
  return [lsort -unique $failing]
}

set changed 0
# Extraction drops the router's patches, so a round saves the database
# straight after its detailed route. The timer takes extracted wires only
# from a SPEF file. The check after the last round decides the stage.
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/eco.spef
  read_spef $layout_dir/eco.spef
  set failing [failing_scenes]
  if {[llength $failing] == 0} {
    break
  }
  if {$round > $eco_rounds} {
    puts "flow: eco leaves [join $failing { and }] failing after $eco_rounds rounds"
    if {"design" in $failing} {
      error "flow: slew or capacitance violations after the last eco round"
    }
    break
  }
  puts "flow: eco round $round repairs [join $failing { and }]"
  set before [llength [$block getInsts]]
  global_route -start_incremental

  # Hold buffers go in first, since they can drive a large pin with a weak
  # cell, and the slew repair that follows resizes them
  if {"hold" in $failing} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {"design" in $failing || "hold" in $failing} {
    repair_design -slew_margin $slew_margin
  }
  if {"setup" in $failing} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt
  report_congestion $layout_dir/congestion_eco.rpt
  detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
  check_route_drc $layout_dir/eco_drc.rpt
  puts "flow: eco round $round added [expr {[llength [$block getInsts]] - $before}] cells"
  save_stage eco
  set changed 1
}

if {!$changed} {
  puts "flow: eco has nothing to change"
  # A copy keeps the original's time, which make would take as stale
  foreach suffix {odb def} {
    file copy -force $layout_dir/route.$suffix $layout_dir/eco.$suffix
    file mtime $layout_dir/eco.$suffix [clock seconds]
  }
}
