# Hand-off views against the routed netlist and the die
# Usage: tclsh signoff/checks/views.tcl VIEWS_DIR FINAL_DEF

lassign $argv views_dir def_path
set top csidma
set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS views/$name $detail"
  } else {
    incr failed
    puts "FAIL views/$name $detail"
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Names in the first list that the second lacks, with the first few shown
proc missing {wanted present} {
  set absent {}
  foreach name $wanted {
    if {![dict exists $present $name]} {
      lappend absent $name
    }
  }
  return $absent
}

proc summary {names} {
  if {[llength $names] == 0} {
    return "none"
  }
  return "[llength $names], such as [lrange $names 0 2]"
}

# Every view in place
set files [list $top.gds $top.lef ${top}_ss.lib ${top}_ff.lib $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc]
set absent {}
foreach name $files {
  if {![file exists $views_dir/$name] || [file size $views_dir/$name] == 0} {
    lappend absent $name
  }
}
result [expr {[llength $absent] == 0}] files "[llength $files] views, missing or empty: [summary $absent]"
if {[llength $absent] > 0} {
  puts "views: $passed passed, $failed failed"
  exit 1
}

# Top-level ports of the routed netlist, one name a bit
set ports {}
set in_header 1
foreach line [split [read_text $views_dir/$top.v] \n] {
  if {$in_header} {
    set in_header [expr {[string first ";" $line] < 0}]
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction high low name]} {
    break
  }
  if {$high eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      lappend ports "$name\[$bit\]"
    }
  }
}
result [expr {[llength $ports] > 0}] netlist/ports "[llength $ports] port bits"

# Abstract: pins, supplies, size
set lef [read_text $views_dir/$top.lef]
set lef_pins {}
set pin ""
foreach line [split $lef \n] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    dict set lef_pins $pin {}
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne ""} {
    dict append lef_pins $pin "$line\n"
  }
}
set absent [missing $ports $lef_pins]
result [expr {[llength $absent] == 0}] lef/pins "[dict size $lef_pins] pins, ports missing: [summary $absent]"

foreach {net use} {VDD POWER VSS GROUND} {
  set layers {}
  if {[dict exists $lef_pins $net]} {
    set body [dict get $lef_pins $net]
    if {[string match "*USE $use ;*" $body]} {
      set layers [lsort -unique [regexp -all -inline {M[0-9]} [join [regexp -all -inline {LAYER M[0-9]} $body]]]]
    }
  }
  result [expr {"M8" in $layers && "M9" in $layers}] lef/$net "$use pin on layers: $layers"
}

set def [read_text $def_path]
regexp {UNITS DISTANCE MICRONS (\d+)} $def -> def_units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef -> width height
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] lef/size \
  "$width by $height um, die $die_width by $die_height um"

# Timing models: pins, and the clock-to-output of fab_tx_valid, which must
# come out earlier at FF than at SS at equal load and a sharp clock edge
foreach corner {ss ff} {
  set lib($corner) [read_text $views_dir/${top}_$corner.lib]
  set lib_pins {}
  foreach {-> name} [regexp -all -inline {\n\s*pin\("([^"]+)"\)} $lib($corner)] {
    dict set lib_pins $name 1
  }
  set cells [regexp -all {\n\s*cell\s*\(} $lib($corner)]
  set absent [missing $ports $lib_pins]
  result [expr {[llength $absent] == 0 && $cells == 1}] lib_$corner/pins \
    "$cells cell, [dict size $lib_pins] pins, ports missing: [summary $absent]"
}

# First row (input slew 0) of each clock-to-output table, with its loads
proc clock_to_output {text pin clock} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "\n    \}" $text $start]
  set block [string range $text $start $end]
  set rows {}
  foreach {group} [regexp -all -inline {timing\(\) \{.*?\n      \}} $block] {
    if {![string match "*related_pin : \"$clock\"*" $group] || ![string match "*timing_type : rising_edge*" $group]} {
      continue
    }
    foreach edge {cell_rise cell_fall} {
      set pattern [string map [list EDGE $edge] {EDGE\((\w+)\) \{\s*values\("([^"]*)"}]
      if {![regexp $pattern $group -> template row]} {
        continue
      }
      set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{.*?index_1\("([^"]*)"\).*?index_2\("([^"]*)"\)}]
      regexp $pattern $text -> slews loads
      lappend rows [list $edge [lindex [split $slews ,] 0] $loads [split $row ,]]
    }
  }
  return $rows
}
set slow [clock_to_output $lib(ss) fab_tx_valid core_clk]
set fast [clock_to_output $lib(ff) fab_tx_valid core_clk]
set ok [expr {[llength $slow] > 0 && [llength $slow] == [llength $fast]}]
set compared 0
set example ""
foreach slow_row $slow fast_row $fast {
  lassign $slow_row edge slow_slew slow_loads slow_values
  lassign $fast_row - fast_slew fast_loads fast_values
  if {$slow_slew != 0 || $fast_slew != 0} {
    set ok 0
    continue
  }
  foreach load [split $fast_loads ,] value $fast_values {
    dict set fast_at $load $value
  }
  foreach load [split $slow_loads ,] slow_value $slow_values {
    if {![dict exists $fast_at $load]} {
      continue
    }
    set fast_value [dict get $fast_at $load]
    incr compared
    if {$example eq ""} {
      set example "$edge at $load fF: $slow_value ps at SS, $fast_value ps at FF"
    }
    if {$fast_value >= $slow_value} {
      set ok 0
      set example "$edge at $load fF: $slow_value ps at SS, $fast_value ps at FF"
    }
  }
  unset -nocomplain fast_at
}
set ok [expr {$ok && $compared > 0}]
set detail "[llength $slow] arcs at SS, [llength $fast] at FF, $compared entries compared, $example"
result $ok clock_to_output/fab_tx_valid $detail

puts "views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
