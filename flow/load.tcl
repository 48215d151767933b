# Design loading shared by the layout stages

# A check may be pointed at another copy of the settings
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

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

# Read the synthesized netlist (stage "netlist") or an earlier stage's
# database, with the SS libraries, wire values and approved cells. Timing is
# the functional mode at SS, or with "scenes" every mode at both corners.
proc load_design {stage {timing func}} {
  global tech_lef cell_lefs macro_lefs macro_libs design_top layout_dir platform_dir
  if {$stage eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
  } else {
    read_db $layout_dir/$stage.odb
  }
  foreach lib [concat [lines_of $::env(CELLS_DIR)/libs_ss.txt] $macro_libs] {
    read_liberty $lib
  }
  if {$stage eq "netlist"} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $design_top
  }
  if {$timing eq "scenes"} {
    load_scenes
  } else {
    read_constraints $::env(FUNC_SDC)
  }
  source $platform_dir/setRC.tcl
  set barred {}
  foreach name [lines_of $::env(CELLS_DIR)/dont_use.txt] {
    lappend barred {*}[get_lib_cells -quiet */$name]
  }
  set_dont_use $barred
}

# Sign-off's four views: each mode's constraints at SS and at FF. Each mode
# is read once for each corner because the SDC scales the SRAM macros by
# the corner (SIGNOFF_ROLE). The FF libraries are read after the SS ones.
set scene_names {func_ss func_ff shift_ss shift_ff}
proc load_scenes {} {
  global macro_libs scene_names
  set libraries(ss) [concat [lines_of $::env(CELLS_DIR)/libs_ss.txt] $macro_libs]
  set libraries(ff) [concat [lines_of $::env(CELLS_DIR)/libs_ff.txt] $macro_libs]
  foreach lib [lines_of $::env(CELLS_DIR)/libs_ff.txt] {
    read_liberty $lib
  }
  set roles {ss slow ff fast}
  foreach scene $scene_names {
    lassign [split $scene _] mode corner
    set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
    read_constraints $::env([string toupper $mode]_SDC) $scene
  }
  unset ::env(SIGNOFF_ROLE)
  foreach scene $scene_names {
    lassign [split $scene _] mode corner
    define_scene $scene -mode $scene -liberty $libraries($corner)
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene $scene_names {
      set_mode $scene
      set_propagated_clock [all_clocks]
    }
  }
}

# Read an SDC file, into a mode of its own if one is named, and stop on
# any query in it that matches nothing.
proc read_constraints {path {mode ""}} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set options {}
  if {$mode ne ""} {
    set options [list -mode $mode]
  }
  set failed [catch {read_sdc {*}$options $path} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$failed} {
    error "reading $path: $message"
  }
}

# Every supply pin on its net, and each supply net in one piece
proc check_supplies {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "flow: unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr loose
      }
    }
  }
  if {$loose > 0} {
    error "$loose supply pins are not connected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Clock domain of a net: the port or divider behind buffers and clock gates
proc clock_domain {net} {
  global domain_of_net
  set start $net
  while {1} {
    if {[info exists domain_of_net($net)]} {
      set domain_of_net($start) $domain_of_net($net)
      return $domain_of_net($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain_of_net($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *u_divider.u_test_mux* [$inst getName]]} {
      set domain_of_net($start) ctl_clk
      return ctl_clk
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master, not a buffer or clock gate"
    }
  }
}

# Macro legality: placed and fixed, inside the core, on the grid, no overlap
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
  puts "flow: [llength $placed] macros legal"
}

# Edges of a global route over their adjusted capacity. The router itself
# stops where an edge runs out of tracks; an edge over the share that the
# adjustment leaves, with tracks still free, is reported here.
proc report_congestion {report} {
  set edges 0
  if {[file exists $report]} {
    set channel [open $report r]
    set edges [regexp -all {violation type: \S+ congestion} [read $channel]]
    close $channel
  }
  puts "flow: global route without overflow, $edges gcell edges over the adjusted capacity"
  return $edges
}

# Stop on any marker that the detailed router left
proc route_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report r]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  return $markers
}

proc check_route_drc {report} {
  set markers [route_markers $report]
  if {$markers > 0} {
    error "the detailed route leaves $markers violations, see $report"
  }
  puts "flow: detailed route without violations"
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "flow: $stage saved"
}

# Stop on an endpoint that no constraint reaches
proc report_constraint_problems {} {
  sta::with_output_to_variable problems {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  if {[string trim $problems] ne ""} {
    puts $problems
    error "the constraints leave endpoints or clocks open"
  }
  puts "flow: every endpoint constrained"
}

# Worst slack by clock and the worst paths, for each scene once they are loaded
proc report_timing_summary {path} {
  global scene_names
  set scenes {}
  if {[llength [sta::scenes]] > 1} {
    set scenes $scene_names
  }
  set channel [open $path w]
  foreach scene [expr {[llength $scenes] ? $scenes : {{}}}] {
    set options {}
    if {$scene ne ""} {
      set_mode $scene
      set options [list -scenes $scene]
      puts $channel "==== $scene"
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach side {max min} {
        sta::with_output_to_variable text {
          report_checks {*}$options -path_delay $side -to [all_registers -clock $name] -format end -group_path_count 1
        }
        puts $channel "== $name $side"
        puts $channel $text
      }
    }
    sta::with_output_to_variable text {
      report_checks {*}$options -path_delay max -group_path_count 5 -fields {slew cap fanout}
    }
    puts $channel $text
    sta::with_output_to_variable text {
      report_checks {*}$options -path_delay min -group_path_count 3
    }
    puts $channel $text
    if {$scene ne ""} {
      puts [format "flow: %-8s setup %7.1f ps, tns %9.1f ps, hold %7.1f ps, tns %9.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $channel
  puts "flow: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}
