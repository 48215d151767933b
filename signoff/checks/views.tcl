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
set files [list $top.gds $top.lef ${top}_ss.lib ${top}_ff.lib $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc \
  ${top}_scan.txt ${top}_spares.txt]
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

# Single-cycle outputs: the six AXI4-Lite outputs that port_enable gates, and
# ctl_phase. The chip times them in one core_clk cycle, so each must have
# clock-to-output arcs from the rising edge of core_clk and no other arc, and
# at the load of the block's budgets the late arc must end within the
# block's 0.2 ns share of the cycle after the model's clock-tree path.
set single_cycle {axil_awready axil_wready axil_arready axil_bvalid axil_rvalid irq ctl_phase}
set budget_load 5.0
set block_share 200.0

proc pin_group {text pin} {
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    return ""
  }
  return [string range $text $start [string first "\n    \}" $text $start]]
}

# Linear in the load between the two nearest points of a table row
proc at_load {loads values load} {
  set index 1
  while {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {
    incr index
  }
  lassign [lrange $loads $index-1 $index] low high
  lassign [lrange $values $index-1 $index] low_value high_value
  return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
}

foreach corner {ss ff} {
  set insertion ""
  regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)[,"]} \
    [pin_group $lib($corner) core_clk] -> insertion
  set problems {}
  set latest {"" ""}
  if {$insertion eq ""} {
    lappend problems "no maximum clock-tree path for core_clk"
  }
  foreach pin $single_cycle {
    set groups [regexp -all -inline {timing\(\) \{.*?\n      \}} [pin_group $lib($corner) $pin]]
    set other 0
    foreach group $groups {
      if {![string match "*related_pin : \"core_clk\"*" $group] || ![string match "*timing_type : rising_edge;*" $group]} {
        incr other
      }
    }
    set rows [clock_to_output $lib($corner) $pin core_clk]
    if {[llength $rows] == 0} {
      lappend problems "$pin has no arc from core_clk"
      continue
    }
    if {$other > 0} {
      lappend problems "$pin has $other other arcs"
    }
    set late 0.0
    foreach row $rows {
      lassign $row edge slew loads values
      if {$slew != 0} {
        lappend problems "$pin table starts at a clock slew of $slew"
      }
      set late [expr {max($late, [at_load [split $loads ,] $values $budget_load])}]
    }
    if {$insertion eq ""} {
      continue
    }
    set after [expr {$late - $insertion}]
    if {$after > $block_share} {
      lappend problems [format "%s ends %.1f ps after the clock-tree path" $pin $after]
    }
    if {[lindex $latest 1] eq "" || $after > [lindex $latest 1]} {
      set latest [list $pin $after]
    }
  }
  result [expr {[llength $problems] == 0}] single_cycle/$corner [format \
    "%d outputs, latest %s %s ps after the clock-tree path of %s ps at %.0f fF, limit %.0f ps, problems: %s" \
    [llength $single_cycle] [lindex $latest 0] [expr {[lindex $latest 1] eq "" ? "-" : [format %.1f [lindex $latest 1]]}] \
    $insertion $budget_load $block_share [summary $problems]]
}

# Receive inputs: every csi pin that the netlist has, with setup and hold
# arcs from rx_clk in both models
foreach corner {ss ff} {
  set receive 0
  set untimed {}
  foreach port $ports {
    if {![string match csi* $port]} {
      continue
    }
    incr receive
    set group [pin_group $lib($corner) $port]
    foreach check {setup_rising hold_rising} {
      if {![regexp "related_pin : \"rx_clk\";\\s*timing_type : $check;" $group]} {
        lappend untimed "$port $check"
      }
    }
  }
  result [expr {$receive > 0 && [llength $untimed] == 0}] receive/$corner \
    "$receive receive inputs, arcs missing: [summary $untimed]"
}

# Scan chain view against the routed netlist: ports, flops, lengths and
# each chain's clock domain, traced from the flops' clock pins
set chain_max 600
# Test mode shifts the control domain on core_clk
set shift_clock {core_clk core_clk ctl_clk core_clk rx_clk rx_clk}

proc plain_name {name} {
  return [string trim [string trimleft [string trim $name] \\]]
}

# Scan flops and the clock tree's cells of the netlist
set scan_clock {}
set clock_source {}
set spare_cells {}
set tie_low_nets {}
foreach statement [split [read_text $views_dir/$top.v] ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set name [plain_name $name]
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [plain_name $net]
  }
  if {[string match spare_* $name]} {
    dict set spare_cells $name [list $cell $pins]
  }
  if {[string match TIELO* $cell] && [dict exists $pins L]} {
    dict set tie_low_nets [dict get $pins L] 1
  }
  set pins [dict merge {A "" Y "" CLK "" GCLK ""} $pins]
  if {[string match SDF* $cell] && ![string match spare_* $name]} {
    dict set scan_clock $name [dict get $pins CLK]
  } elseif {[string match *u_divider.u_test_mux $name]} {
    dict set clock_source [dict get $pins Y] ctl_clk
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    dict set clock_source [dict get $pins Y] [list [dict get $pins A]]
  } elseif {[string match ICG* $cell]} {
    dict set clock_source [dict get $pins GCLK] [list [dict get $pins CLK]]
  }
}

# A clock net's domain: its port, or the control clock behind the divider
proc domain_of {net} {
  global clock_source
  for {set step 0} {$step < 100} {incr step} {
    if {$net in {core_clk rx_clk}} {
      return $net
    }
    if {![dict exists $clock_source $net]} {
      return "none"
    }
    set source [dict get $clock_source $net]
    if {$source eq "ctl_clk"} {
      return ctl_clk
    }
    set net [lindex $source 0]
  }
  return "none"
}

# Rows of the view
set chains {}
set flops {}
set unread {}
foreach line [split [read_text $views_dir/${top}_scan.txt] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\w+) (\w+) (\d+) (\d+) (\S+) (\S+)$} $line -> chain \
      scan_in scan_out domain clock length inversions first last]} {
    lappend chains [list $chain $scan_in $scan_out $domain $clock $length $first $last]
  } elseif {[regexp {^flop (\d+) (\d+) (\d+) (\S+)$} $line -> chain position inversions name]} {
    dict lappend flops $chain [list $position $name]
  } else {
    lappend unread $line
  }
}
result [expr {[llength $unread] == 0 && [llength $chains] > 0}] scan/rows \
  "[llength $chains] chains, unreadable lines: [summary $unread]"

# Each scan port on exactly one chain
set port_bits {}
foreach port $ports {
  dict set port_bits $port 1
}
set used {}
set problems {}
foreach chain $chains {
  lassign $chain number scan_in scan_out
  foreach port [list $scan_in $scan_out] {
    if {![dict exists $port_bits $port]} {
      lappend problems "chain $number has no port $port"
    } elseif {[dict exists $used $port]} {
      lappend problems "$port on chains [dict get $used $port] and $number"
    }
    dict set used $port $number
  }
  if {![string match {scan_in\[*} $scan_in] || ![string match {scan_out\[*} $scan_out]} {
    lappend problems "chain $number runs from $scan_in to $scan_out"
  }
}
foreach port $ports {
  if {[regexp {^scan_(in|out)\[} $port] && ![dict exists $used $port]} {
    lappend problems "$port on no chain"
  }
}
result [expr {[llength $problems] == 0}] scan/ports \
  "[dict size $used] scan ports on chains, problems: [summary $problems]"

# Flops, lengths and domains
set problems {}
set listed {}
set total 0
set longest 0
foreach chain $chains {
  lassign $chain number scan_in scan_out domain clock length first last
  incr total $length
  set longest [expr {max($longest, $length)}]
  if {$length > $chain_max} {
    lappend problems "chain $number holds $length flops"
  }
  set members {}
  if {[dict exists $flops $number]} {
    set members [lsort -integer -index 0 [dict get $flops $number]]
  }
  set positions [lmap member $members {lindex $member 0}]
  set names [lmap member $members {lindex $member 1}]
  set expected {}
  for {set position 1} {$position <= $length} {incr position} {
    lappend expected $position
  }
  if {$positions ne $expected} {
    lappend problems "chain $number has length $length and [llength $names] flops at positions [lindex $positions 0] to [lindex $positions end]"
  }
  foreach {end name} [list first $first last $last] {
    if {![dict exists $scan_clock $name]} {
      lappend problems "$end flop of chain $number is no scan flop: $name"
    }
  }
  if {[lindex $names 0] ne $first || [lindex $names end] ne $last} {
    lappend problems "chain $number starts or ends on other flops than its list"
  }
  set domains {}
  foreach name $names {
    if {[dict exists $listed $name]} {
      lappend problems "$name on chains [dict get $listed $name] and $number"
    }
    dict set listed $name $number
    if {![dict exists $scan_clock $name]} {
      lappend problems "chain $number lists $name, no scan flop"
      continue
    }
    lappend domains [domain_of [dict get $scan_clock $name]]
  }
  set domains [lsort -unique $domains]
  if {$domains ne [list $domain] || ![dict exists $shift_clock $domain] || [dict get $shift_clock $domain] ne $clock} {
    lappend problems "chain $number of $domain shifted by $clock has flops of $domains"
  }
}
result [expr {[llength $problems] == 0 && $total == [dict size $scan_clock]}] scan/chains \
  "$total flops on [llength $chains] chains of at most $longest, [dict size $scan_clock] scan flops in the netlist, problems: [summary $problems]"

# Spare cells: the list against the netlist and the placement, every free
# spare's inputs tied low but a flop's clock, every used one off its ties,
# and every cell within reach of a group
set spare_text [read_text $views_dir/${top}_spares.txt]
set listed_spares {}
set group_centres {}
set free_counts {}
set problems {}
foreach line [split $spare_text \n] {
  if {[regexp {^spare (\S+) (\S+) (\S+) (\S+) (\d+) (\S+) (free|used)$} $line -> name cell x y group domain state]} {
    dict set listed_spares $name [list $cell $x $y $group $domain $state]
  } elseif {[regexp {^group (\d+) (\S+) (\S+) (\d+)$} $line -> group x y count]} {
    dict set group_centres $group [list $x $y]
  } elseif {[regexp {^free (\d+) (\S+) (\d+)$} $line -> group cell count]} {
    dict set free_counts "$group $cell" $count
  } elseif {$line ne "" && ![string match #* $line] && ![string match reach* $line]} {
    lappend problems "unread line: $line"
  }
}
set counted {}
dict for {name entry} $listed_spares {
  lassign $entry cell x y group domain state
  if {$state eq "free"} {
    dict incr counted "$group $cell"
  }
}
if {$counted ne "" && [lsort -stride 2 -index 0 $counted] ne [lsort -stride 2 -index 0 $free_counts]} {
  lappend problems "free counts by group differ from the listed spares"
}
foreach name [missing [dict keys $spare_cells] $listed_spares] {
  lappend problems "$name in the netlist, not in the list"
}
dict for {name entry} $listed_spares {
  lassign $entry cell x y group domain
  if {![dict exists $spare_cells $name]} {
    lappend problems "$name listed, not in the netlist"
  } elseif {[lindex [dict get $spare_cells $name] 0] ne $cell} {
    lappend problems "$name listed as $cell"
  }
  if {![dict exists $group_centres $group]} {
    lappend problems "$name in group $group, which has no centre"
  }
}
result [expr {[llength $problems] == 0 && [dict size $listed_spares] > 0}] spares/list \
  "[dict size $listed_spares] spares listed, [dict size $spare_cells] in the netlist, [dict size $group_centres] groups, problems: [summary $problems]"

set problems {}
set used 0
dict for {name entry} $spare_cells {
  lassign $entry cell pins
  if {[string match TIE* $cell] || ![dict exists $listed_spares $name]} {
    continue
  }
  set state [lindex [dict get $listed_spares $name] 5]
  set untied {}
  dict for {pin net} $pins {
    if {$pin in {Y QN CLK}} {
      continue
    }
    if {![dict exists $tie_low_nets $net]} {
      lappend untied "$name/$pin on $net"
    }
  }
  if {$state eq "free"} {
    lappend problems {*}$untied
  } elseif {[llength $untied] == 0} {
    lappend problems "$name listed as used, every input tied low"
  } else {
    incr used
  }
}
result [expr {[llength $problems] == 0}] spares/tied "$used used, problems: [summary $problems]"

# Placement from the final DEF: the listed origins and the reach
set components [string range $def [string first "\nCOMPONENTS " $def] [string first "\nEND COMPONENTS" $def]]
set problems {}
set cells_placed {}
foreach {-> name cell x y} [regexp -all -inline {\n\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $components] {
  set name [plain_name $name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|fake)} $cell]} {
    continue
  }
  set place_x [expr {$x / double($def_units)}]
  set place_y [expr {$y / double($def_units)}]
  if {[dict exists $listed_spares $name]} {
    lassign [dict get $listed_spares $name] listed_cell listed_x listed_y
    if {abs($listed_x - $place_x) > 0.002 || abs($listed_y - $place_y) > 0.002} {
      lappend problems "$name listed at ($listed_x, $listed_y), placed at ([format %.3f $place_x], [format %.3f $place_y])"
    }
  } else {
    lappend cells_placed [list $place_x $place_y $name]
  }
}
result [expr {[llength $problems] == 0}] spares/places "[dict size $listed_spares] spares, misplaced: [summary $problems]"

set reach 0.0
set farthest ""
foreach placed $cells_placed {
  lassign $placed x y name
  set best 1e9
  dict for {group centre} $group_centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  if {$best > $reach} {
    set reach $best
    set farthest $name
  }
}
result [expr {$reach <= 25.0 && [llength $cells_placed] > 0}] spares/reach \
  [format "%d cells, farthest %.1f um from a group (%s), limit 25 um" [llength $cells_placed] $reach $farthest]

puts "views: $passed passed, $failed failed"
exit [expr {$failed > 0}]
