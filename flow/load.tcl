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
# database, with the SS libraries, wire values and approved cells.
proc load_design {stage} {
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
  read_constraints $::env(FUNC_SDC)
  source $platform_dir/setRC.tcl
  set barred {}
  foreach name [lines_of $::env(CELLS_DIR)/dont_use.txt] {
    lappend barred {*}[get_lib_cells -quiet */$name]
  }
  set_dont_use $barred
}

# Read an SDC file and stop on any query in it that matches nothing.
proc read_constraints {path} {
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
  set failed [catch {read_sdc $path} message]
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

# Worst slack by clock and the worst paths
proc report_timing_summary {path} {
  set channel [open $path w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach side {max min} {
      sta::with_output_to_variable text {
        report_checks -path_delay $side -to [all_registers -clock $name] -format end -group_path_count 1
      }
      puts $channel "== $name $side"
      puts $channel $text
    }
  }
  sta::with_output_to_variable text {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
  }
  puts $channel $text
  sta::with_output_to_variable text {
    report_checks -path_delay min -group_path_count 3
  }
  puts $channel $text
  close $channel
  puts "flow: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

