# Clock insertion, skew and clock-pin slew of one mode at one corner

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout_dir $::env(LAYOUT_DIR)
set spef $layout_dir/final.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set sdc $::env([string toupper $mode]_SDC)
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

# The specification's targets, in ps
set insertion_limit {core 350 ctl 420}
set skew_limit 80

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
# OpenSTA passes no edge through a clock gate whose SE is held at 1, as it
# is in shift, and would leave those registers without a clock arrival.
# The gates' clock paths are the same with SE free, so it is freed here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
read_spef $spef
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 1 > /dev/null

# Clock-path slew limits that the constraints set, if any
set slew_limit ""
set channel [open $sdc r]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} {
    set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
  }
}
close $channel

# Clock network, traced from the clock pins through buffers, inverters,
# clock gates and the test mux. The divider starts the control domain.
set block [ord::get_db_block]
set sinks [dict create]
set network_pins {}
set visited [dict create]
proc trace {net domain} {
  global sinks network_pins visited
  if {[dict exists $visited [$net getName]]} {
    return
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend network_pins $name
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend network_pins $name
      dict set sinks $name $domain
    } elseif {[string match *u_divider.divided* [$inst getName]]} {
      lappend network_pins $name
      trace [[$inst findITerm QN] getNet] ctl
    } elseif {[string match *u_divider.u_test_mux [$inst getName]]} {
      lappend network_pins $name
      trace [[$inst findITerm Y] getNet] ctl
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      lappend network_pins $name
      dict set sinks $name $domain
    } elseif {[regexp {^ICG} $master]} {
      lappend network_pins $name
      trace [[$inst findITerm GCLK] getNet] $domain
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      lappend network_pins $name
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          trace [$other getNet] $domain
        }
      }
    }
  }
}
trace [[$block findBTerm core_clk] getNet] core
trace [[$block findBTerm rx_clk] getNet] rx

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed mode corner
  if {$ok} {
    incr passed
    puts "PASS clocks/$mode/$corner/$name $detail"
  } else {
    incr failed
    puts "FAIL clocks/$mode/$corner/$name $detail"
  }
}

# Insertion and skew by domain, late arrivals at the active rising edge
set latencies [dict create]
set unclocked {}
dict for {name domain} $sinks {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict lappend latencies $domain [list $arrival $name]
}
result [expr {[llength $unclocked] == 0}] timed "[llength $unclocked] clock pins without a clock arrival [lrange $unclocked 0 2]"
foreach domain {core ctl rx} {
  if {![dict exists $latencies $domain]} {
    result 0 $domain/sinks "no clock pins found"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $domain]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set detail [format "%d pins, %.1f to %.1f ps, latest %s" [llength $sorted] $early $late $late_pin]
  if {[dict exists $insertion_limit $domain]} {
    set limit [dict get $insertion_limit $domain]
    result [expr {$late <= $limit}] $domain/insertion "$detail, limit $limit"
  } else {
    puts "INFO clocks/$mode/$corner/$domain/insertion $detail"
  }
  set skew [expr {$late - $early}]
  result [expr {$skew <= $skew_limit}] $domain/skew [format "%.1f ps, limit %d, earliest %s" $skew $skew_limit $early_pin]
}

# Slew at every pin of the clock network
set worst 0.0
set worst_pin ""
set over 0
foreach name [lsort -unique $network_pins] {
  set slew [get_property [get_pins $name] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    incr over
  }
}
set detail [format "%d pins, worst %.1f ps at %s" [llength [lsort -unique $network_pins]] $worst $worst_pin]
if {$slew_limit eq ""} {
  puts "INFO clocks/$mode/$corner/slew $detail, no clock-path limit in the constraints"
} else {
  result [expr {$over == 0}] slew "$detail, $over over the limit of $slew_limit ps"
}

puts "check_clocks $mode $corner: $passed passed, $failed failed"
exit [expr {$failed > 0}]
