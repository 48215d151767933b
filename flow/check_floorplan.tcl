# Floorplan and scan targets, held against the placed design and the
# flow's settings. Prints PASS or FAIL for each and stops with an error
# if any fails.

source flow/load.tcl
set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
load_design $stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The specification's targets
set target_utilization 0.54
set target_aspect 1.6
# Die fixed at RTL freeze, in um
set target_die {197.262 123.660}
set target_keepout 2.0
set target_chains 40
set target_chain_max 600
set target_top_signal_level 7
set target_supply_layers {M8 M9}

set passed 0
set failed 0
proc result {ok name {detail ""}} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Settings
result [expr {abs($start_utilization - $target_utilization) < 0.001}] settings/utilization $start_utilization
result [expr {abs($outline_aspect - $target_aspect) < 0.001}] settings/aspect $outline_aspect
result [expr {abs($macro_keepout - $target_keepout) <= 0.5}] settings/keepout $macro_keepout
result [expr {$scan_chains == $target_chains && $scan_chain_max <= $target_chain_max}] settings/scan \
  "$scan_chains chains of at most $scan_chain_max"
lassign [split $signal_layers -] low_layer high_layer
set high_level [[$tech findLayer $high_layer] getRoutingLevel]
lassign [split $clock_layers -] clock_low clock_high
set clock_level [[$tech findLayer $clock_high] getRoutingLevel]
result [expr {$high_level <= $target_top_signal_level && $clock_level <= $target_top_signal_level}] \
  settings/routing_layers "signals $signal_layers, clocks $clock_layers"
result [expr {$supply_layers eq $target_supply_layers}] settings/supply_layers $supply_layers

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $target_aspect) / $target_aspect < 0.01}] outline/aspect \
  [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
lassign $target_die frozen_width frozen_height
result [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
  outline/frozen [format "%.3f x %.3f um, frozen at %.3f x %.3f um" $die_width $die_height $frozen_width $frozen_height]

# Starting utilization: the synthesized cells and the macros over the core
set channel [open $::env(SYNTH_NETLIST) r]
set netlist [read $channel]
close $channel
set synth_area 0.0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+)\s+\S+\s*\(} $netlist] {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    result 0 utilization/start "no LEF for $master"
    continue
  }
  set synth_area [expr {$synth_area + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$synth_area / $core_area}]
result [expr {abs($utilization - $target_utilization) < 0.005}] utilization/start \
  [format "%.2f%% of %.1f um2" [expr {100.0 * $utilization}] $core_area]

# Macros: placed, unrotated, keep-outs clear of cells and rows
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 12}] macros/count [llength $macros]
set keepout [expr {round(($target_keepout - 0.05) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] macros/fixed/$name [$inst getPlacementStatus]
  result [expr {$orientation in {R0 MY}}] macros/unrotated/$name $orientation
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keepout}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {[$box xMax] + $keepout}]
  set y1 [expr {[$box yMax] + $keepout}]
  set intruders {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && $x0 < [$other_box xMax] &&
        [$other_box yMin] < $y1 && $y0 < [$other_box yMax] && ![[$other getMaster] isBlock]} {
      lappend intruders [$other getName]
    }
  }
  result [expr {[llength $intruders] == 0}] macros/keepout/$name "[llength $intruders] cells inside [lrange $intruders 0 2]"
  set rows_inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr rows_inside
    }
  }
  result [expr {$rows_inside == 0}] macros/rows/$name "$rows_inside rows inside the keep-out"
}

# Buffer: two banks of four lane columns at the east end, neighbouring
# columns mirrored in pairs so that their pin faces share a channel
set lanes [dict create]
foreach inst $macros {
  if {[regexp {g_lane\\?\[([0-3])\\?\]\.u_bank([01])\.} [$inst getName] -> lane bank]} {
    dict set lanes $lane $bank $inst
  }
}
set wcb_ok [expr {[dict size $lanes] == 4}]
set detail ""
foreach lane {0 1 2 3} {
  if {!$wcb_ok || ![dict exists $lanes $lane 0] || ![dict exists $lanes $lane 1]} {
    set wcb_ok 0
    break
  }
  set north [dict get $lanes $lane 0]
  set south [dict get $lanes $lane 1]
  set expected [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  if {[[$north getBBox] yMin] <= [[$south getBBox] yMax] ||
      [[$north getBBox] xMin] != [[$south getBBox] xMin] ||
      [$north getOrient] ne $expected || [$south getOrient] ne $expected} {
    set wcb_ok 0
    append detail " lane $lane"
  }
  if {$lane > 0} {
    set west [dict get $lanes [expr {$lane - 1}] 0]
    if {[[$west getBBox] xMax] >= [[$north getBBox] xMin]} {
      set wcb_ok 0
      append detail " lane $lane not east of lane [expr {$lane - 1}]"
    }
  }
}
result $wcb_ok macros/buffer_columns $detail
if {$wcb_ok} {
  set channels {}
  foreach {west east} {0 1 2 3} {
    set east_box [[dict get $lanes $east 0] getBBox]
    set west_box [[dict get $lanes $west 0] getBBox]
    lappend channels [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
  }
  result [expr {min([lindex $channels 0], [lindex $channels 1]) >= 2.0 * $target_keepout + 4.0}] \
    macros/pin_channels "[join $channels { and }] um"
  set east_box [[dict get $lanes 3 0] getBBox]
  set east_gap [microns [expr {[$core xMax] - [$east_box xMax]}]]
  result [expr {$east_gap < 0.15 * [microns [$core dx]]}] macros/buffer_east "$east_gap um from the core's east edge"
}

# Pins by edge
proc pin_place {bterm} {
  global dbu
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return {}
}

proc edge_of {x y} {
  global die_width die_height
  set distances [list [expr {$die_height - $y}] north $y south [expr {$die_width - $x}] east $x west]
  set best [lsort -real -stride 2 -index 0 $distances]
  return [lindex $best 1]
}

set wrong {}
set east_pins {}
set north_pins {}
set port_span [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $place layer x y
  set edge [edge_of $x $y]
  switch -glob $name {
    csi* - rx_clk - rx_rst_n { set expected north }
    fab_* { set expected east }
    core_clk - core_rst_n { set expected south }
    default { set expected south }
  }
  if {$edge ne $expected} {
    lappend wrong "$name on $edge"
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $target_top_signal_level} {
    lappend wrong "$name on $layer"
  }
  if {[string match fab_* $name]} {
    lappend east_pins [list $y $layer $name]
  }
  if {[regexp {^csi([0-3])_} $name -> port]} {
    dict lappend port_span $port $x
  }
  if {$edge eq "north"} {
    lappend north_pins [list $x $name]
  }
  if {$name in {core_clk core_rst_n} && ($x > 5.0 || $y > 1.0)} {
    lappend wrong "$name at $x $y, away from the southwest corner"
  }
}
result [expr {[llength $wrong] == 0}] pins/edges "[llength $wrong] misplaced [lrange $wrong 0 4]"

set order_ok [expr {[dict size $port_span] == 4}]
for {set port 1} {$order_ok && $port < 4} {incr port} {
  set west [tcl::mathfunc::max {*}[dict get $port_span [expr {$port - 1}]]]
  set east [tcl::mathfunc::min {*}[dict get $port_span $port]]
  if {$west >= $east} {
    set order_ok 0
  }
}
result $order_ok pins/receive_order "ports 0 to 3 west to east"

# Each port's packet start beside its valid
set north_order [lmap pin [lsort -real -index 0 $north_pins] {lindex $pin 1}]
set apart {}
for {set port 0} {$port < 4} {incr port} {
  set valid [lsearch -exact $north_order csi${port}_valid]
  set start [lsearch -exact $north_order csi${port}_sop]
  if {$valid < 0 || $start < 0 || abs($valid - $start) != 1} {
    lappend apart csi${port}_sop
  }
}
if {[llength $apart] == 0} {
  result 1 pins/receive_sop "csiN_sop beside csiN_valid on ports 0 to 3"
} else {
  result 0 pins/receive_sop "missing or away from their valid: $apart"
}

set alternating 1
set previous ""
foreach pin [lsort -real -index 0 $east_pins] {
  set layer [lindex $pin 1]
  if {$layer ni {M4 M6} || $layer eq $previous} {
    set alternating 0
  }
  set previous $layer
}
result $alternating pins/fabric_layers "[llength $east_pins] pins alternating on M4 and M6"

# Routing layers: no signal pin or wire above M7, supplies on M8 and M9.
# The database gives no shapes of a signal wire to a script, so the wires
# and vias are read from the stage's DEF.
set tech [ord::get_db_tech]
set signal_above 0
set def_path $layout_dir/$stage.def
if {![file readable $def_path]} {
  error "cannot read $def_path"
}
set channel [open $def_path r]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $target_top_signal_level} {
      incr signal_above
    }
    if {[regexp {\)\s+(\w+)\s*;?\s*$} $line -> via_name]} {
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > $target_top_signal_level} {
        incr signal_above
      }
    }
  }
}
close $channel
result [expr {$signal_above == 0}] routing/signals "$signal_above signal shapes above M7"
set supply_layers_found {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers_found [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers_found [lsort -unique $supply_layers_found]
result [expr {"M8" in $supply_layers_found && "M9" in $supply_layers_found}] routing/supplies $supply_layers_found

# Scan chains: traced from each scan_in through buffers and pairs of
# inverters to scan_out. Repair can put a link behind two inverters, and a
# flop behind one inverter only is on another link.
proc loads_through_buffers {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    if {[dict exists $seen $entry]} {
      continue
    }
    dict set seen $entry 1
    lassign $entry current inverted
    if {!$inverted} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        if {!$inverted} {
          lappend found [list flop $inst]
        }
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set flip [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
set chain_problems {}
set chain_count 0
set longest 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "scan_in\[$chain\] missing or open"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set next [loads_through_buffers $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set last [lindex $flops 0 1]
      if {[dict exists $on_chain [$last getName]]} {
        lappend chain_problems "chain $chain loops at [$last getName]"
        break
      }
      dict set on_chain [$last getName] $chain
      incr length
      lappend domains [clock_domain [[$last findITerm CLK] getNet]]
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_problems "chain $chain breaks after [$last getName]"
        break
      }
    } elseif {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]]} {
      break
    } else {
      lappend chain_problems "chain $chain forks or ends after $length flops"
      break
    }
  }
  incr chain_count
  set domains [lsort -unique $domains]
  set longest [expr {max($longest, $length)}]
  if {$length > $target_chain_max} {
    lappend chain_problems "chain $chain holds $length flops"
  }
  if {[llength $domains] != 1} {
    lappend chain_problems "chain $chain spans domains $domains"
  }
  if {$last ne "" && [regexp {\.stage\\?\[0\\?\]} [$last getName]]} {
    lappend chain_problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts [format "chain %2d %-8s %4d flops" $chain [join $domains ,] $length]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {[dict size $on_chain] != $scan_flops} {
  lappend chain_problems "[expr {$scan_flops - [dict size $on_chain]}] scan flops on no chain"
}
result [expr {[llength $chain_problems] == 0 && $chain_count == $target_chains}] scan/chains \
  "$chain_count chains, [dict size $on_chain] of $scan_flops flops, longest $longest; [lrange $chain_problems 0 4]"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  error "$failed floorplan or scan targets missed"
}
