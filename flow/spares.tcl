# Spare cell groups, after global placement and scan stitching

source flow/load.tcl
load_design scan_stitch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Standard cells and macros after global placement
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] ne $tap_cell} {
    lassign [$inst getLocation] x y
    lappend cells [list [microns $x] [microns $y] $inst]
  }
}

proc on_macro {x y} {
  global macros macro_keepout dbu
  foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {$macro_keepout + 1.0}]
    if {$x > [microns [$box xMin]] - $margin && $x < [microns [$box xMax]] + $margin &&
        $y > [microns [$box yMin]] - $margin && $y < [microns [$box yMax]] + $margin} {
      return 1
    }
  }
  return 0
}

# Regular grid, where a point on a macro moves to the nearest cell that is
# off the macros' keep-outs too. Global placement leaves some cells in a
# keep-out, and a group put beside one is pushed far away by legalizing.
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set pitch_x [expr {[microns [$core dx]] / $spare_columns}]
set pitch_y [expr {[microns [$core dy]] / $spare_rows}]
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    if {[on_macro $x $y]} {
      set nearest ""
      set best 1e9
      foreach cell $cells {
        lassign $cell cell_x cell_y
        set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
        if {$distance < $best && ![on_macro $cell_x $cell_y]} {
          set best $distance
          set nearest [list $cell_x $cell_y]
        }
      }
      lassign $nearest x y
    }
    lappend points [list $x $y]
  }
}

# Reach: a group goes to the cell farthest from every group until each
# cell is within the aim, which leaves room for legalizing the groups
set reach {}
foreach cell $cells {
  set best 1e9
  foreach point $points {
    set best [expr {min($best, hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]))}]
  }
  lappend reach $best
}
while {1} {
  set worst 0.0
  set worst_index -1
  set index 0
  foreach distance $reach {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $spare_reach_aim} {
    break
  }
  set point [lrange [lindex $cells $worst_index] 0 1]
  lappend points $point
  set updated {}
  foreach cell $cells distance $reach {
    lappend updated [expr {min($distance, hypot([lindex $cell 0] - [lindex $point 0], [lindex $cell 1] - [lindex $point 1]))}]
  }
  set reach $updated
}
puts [format "flow: %d spare groups, every cell within %.1f um of a group point" [llength $points] $worst]

# Root clock net of each domain
set root_net [dict create]
foreach port {core_clk rx_clk} {
  dict set root_net $port [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[string match *u_divider.u_test_mux [$inst getName]]} {
    dict set root_net ctl_clk [[$inst findITerm Y] getNet]
  }
}
if {[dict size $root_net] != 3} {
  error "root clock nets found: [dict keys $root_net]"
}

# Group contents
# A group among the units where a change is likeliest gets twice the gates.
# Its flops serve each clock domain that holds a fair share of the flops
# around it.
proc unit_of {inst} {
  return [lindex [split [$inst getName] .] 0]
}

set fabric_group [$block findGroup fabric_strip]
set fabric_box [lindex [[$fabric_group getRegion] getBoundaries] 0]
set members_of [dict create]
set spare_total 0
set built_gates [dict create]
set built_flops [dict create]
set receive_gates 0
set group 0
foreach point $points {
  lassign $point group_x group_y
  set near 0
  set busy 0
  set receive 0
  set receive_close 0
  set flops_near [dict create]
  foreach cell $cells {
    lassign $cell x y inst
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance <= $spare_unit_radius} {
      incr near
      if {[unit_of $inst] in $spare_busy_units} {
        incr busy
      }
      if {[string match $spare_receive_units [$inst getName]]} {
        incr receive_close
      }
    }
    if {$distance <= $spare_reach} {
      if {[string match $spare_receive_units [$inst getName]]} {
        incr receive
      }
      if {[string match SDF* [[$inst getMaster] getName]]} {
        dict incr flops_near [clock_domain [[$inst findITerm CLK] getNet]]
      }
    }
  }
  if {$receive_close >= $spare_receive_cells} {
    set region receive
    set factor 2
    set gate_factor 1
  } elseif {$receive >= $spare_receive_cells || ($near > 0 && $busy >= $spare_busy_share * $near)} {
    set region busy
    set factor 2
    set gate_factor 2
  } else {
    set region other
    set factor 1
    set gate_factor 1
  }
  set flop_count 0
  dict for {domain count} $flops_near {
    incr flop_count $count
  }
  set domains {}
  dict for {domain count} $flops_near {
    if {$count >= $spare_domain_share * $flop_count} {
      lappend domains $domain
    }
  }
  if {[llength $domains] == 0} {
    set domains core_clk
  }

  # Cells, laid out in a block around the point for the legalizer
  set members {}
  set name [format spare_g%02d $group]
  set mix [expr {$region eq "receive" ? $spare_gates_receive : $spare_gates}]
  foreach {cell count} $mix {
    for {set index 0} {$index < $count * $gate_factor} {incr index} {
      set kind [string tolower [lindex [split $cell _] 0]]
      lappend members [list ${name}_${kind}_$index $cell ""]
    }
  }
  foreach domain [lsort $domains] {
    for {set index 0} {$index < [dict get $spare_flops $domain] * $factor} {incr index} {
      lappend members [list ${name}_flop_${domain}_$index $spare_flop $domain]
      dict incr built_flops $domain
    }
  }
  lappend members [list ${name}_tiehi_0 $spare_tie_high ""]

  set insts {}
  set step 0
  foreach member $members {
    lassign $member inst_name cell domain
    set inst [odb::dbInst_create $block [$db findMaster $cell] $inst_name]
    set offset_x [expr {($step % 6) * 0.6 - 1.5}]
    set offset_y [expr {($step / 6) * $row_height - 1.0}]
    $inst setLocation [expr {round(($group_x + $offset_x) * $dbu)}] [expr {round(($group_y + $offset_y) * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$domain ne ""} {
      [$inst findITerm CLK] connect [dict get $root_net $domain]
    }
    lappend insts $inst
    incr step
  }

  # Every input tied low, a few pins on each tie cell
  set tie_index 0
  set tie_loads $spare_tie_fanout
  set tie_net ""
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
        continue
      }
      if {$tie_loads >= $spare_tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${name}_tielo_$tie_index]
        $tie setLocation [expr {round(($group_x + 2.1) * $dbu)}] [expr {round(($group_y + $tie_index * $row_height - 1.0) * $dbu)}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${name}_tie_$tie_index]
        [$tie findITerm L] connect $tie_net
        lappend insts $tie
        incr tie_index
        set tie_loads 0
      }
      $iterm connect $tie_net
      incr tie_loads
    }
  }

  # Gates and ties are kept from repair. Flops stay free, because the
  # tree builder stops on a dont_touch sink.
  foreach inst $insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_tie_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # Groups in the fabric-port strip join its fence
  if {$group_x >= [microns [$fabric_box xMin]]} {
    foreach inst $insts {
      $fabric_group addInst $inst
    }
  }
  foreach member $members {
    set cell [lindex $member 1]
    if {$cell ne $spare_flop && $cell ne $spare_tie_high} {
      dict incr built_gates "$region [lindex [split $cell _] 0]"
      if {$receive >= $spare_receive_cells} {
        incr receive_gates
      }
    }
  }
  incr spare_total [llength $insts]
  puts [format "flow: %s at (%6.1f, %6.1f) um, %2d cells, %s, gates x%d, flops x%d on %s" \
    $name $group_x $group_y [llength $insts] $region $gate_factor $factor [join [lsort $domains] ,]]
  incr group
}
global_connect
puts "flow: $spare_total spare cells in $group groups"

# Built mix by region and kind, and by domain, against the minimums
foreach key [lsort [dict keys $built_gates]] {
  puts "flow: spare gates $key [dict get $built_gates $key]"
}
foreach domain [lsort [dict keys $spare_flops_min]] {
  set count [expr {[dict exists $built_flops $domain] ? [dict get $built_flops $domain] : 0}]
  puts "flow: spare flops $domain $count"
  if {$count < [dict get $spare_flops_min $domain]} {
    error "$count spare flops on $domain, fewer than [dict get $spare_flops_min $domain]"
  }
}
puts "flow: $receive_gates spare gates in groups with receive cells within reach"
if {$receive_gates < $spare_receive_gates_min} {
  error "$receive_gates spare gates near the receive FIFOs, fewer than $spare_receive_gates_min"
}

save_stage spares
