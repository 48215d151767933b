# Decap beside the clock tree and the buffer read path, before detailed routing

source flow/load.tcl
set ::clock_tree_built 1
load_design groute
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Rows by their y, and every site taken
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [$row getOrient]]
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc take {x0 y0 x1 y1} {
  global taken site_dbu row_dbu
  for {set y [expr {$y0 - ($y0 % $row_dbu)}]} {$y < $y1} {incr y $row_dbu} {
    for {set site [expr {$x0 / $site_dbu}]} {$site * $site_dbu < $x1} {incr site} {
      set taken($y,$site) 1
    }
  }
}

proc free {x0 y width} {
  global taken site_dbu
  if {$x0 % $site_dbu != 0} {
    return 0
  }
  for {set site [expr {$x0 / $site_dbu}]} {$site * $site_dbu < $x0 + $width} {incr site} {
    if {[info exists taken($y,$site)]} {
      return 0
    }
  }
  return 1
}

set keepout [expr {round($macro_keepout * $dbu)}]
set clearance [expr {round($spare_decap_clearance * $dbu)}]
set spare_boxes [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
    continue
  }
  take [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + 1}]
  if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] x0 y0 x1 y1
      dict set spare_boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
# The spare groups stay clear, for the wires of a later change
dict for {group box} $spare_boxes {
  lassign $box x0 y0 x1 y1
  take [expr {max(0, $x0 - $clearance)}] [expr {max(0, $y0 - $clearance)}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}

# Cells served: the buffer read path, then the clock tree
# The read path is every cell on a buffer macro's read data and every cell
# that those drive, the forwarding and bank selects of each lane.
set clock_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend clock_cells $inst
    continue
  }
  if {![regexp {^(BUF|INV|CKINV|HB|AO22)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend clock_cells $inst
    }
  }
}

set read_cells {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $decap_read_macro} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set first [$load getInst]
      if {[$load isInputSignal] && ![[$first getMaster] isBlock]} {
        lappend read_cells $first
        foreach output [$first getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            foreach next [[$output getNet] getITerms] {
              if {[$next isInputSignal] && ![[[$next getInst] getMaster] isBlock]} {
                lappend read_cells [$next getInst]
              }
            }
          }
        }
      }
    }
  }
}
set read_cells [lsort -unique $read_cells]

# Up to two decaps a served cell, in the nearest free sites within reach
# along its own row and the rows next to it
proc vt_of {master} {
  regexp {_75t_(\w+)$} $master -> vt
  return $vt
}

set reach [expr {round($decap_reach * $dbu)}]
set placed [dict create]
set count 0
foreach {kind served} [list read $read_cells clock $clock_cells] {
  set before $count
  foreach inst $served {
    # Same Vt as the cell served, so that no narrow implant island is made
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ni {L R SL}} {
      set vt R
    }
    set master [$db findMaster ${decap_cell}_ASAP7_75t_$vt]
    set width [$master getWidth]
    set box [$inst getBBox]
    set spots {}
    for {set step 0} {$step * $site_dbu <= $reach} {incr step} {
      foreach y [list [$box yMin] [expr {[$box yMin] - $row_dbu}] [expr {[$box yMin] + $row_dbu}]] {
        lappend spots [list [expr {[$box xMin] - $width - $step * $site_dbu}] $y]
        lappend spots [list [expr {[$box xMax] + $step * $site_dbu}] $y]
      }
    }
    set added 0
    foreach spot $spots {
      lassign $spot x y
      if {$added == $decap_per_cell || ![dict exists $rows $y]} {
        continue
      }
      lassign [dict get $rows $y] row_x orient
      if {$x < $row_x || ![free $x $y $width]} {
        continue
      }
      set decap [odb::dbInst_create $block $master decap_$count]
      $decap setOrient $orient
      $decap setLocation $x $y
      $decap setPlacementStatus FIRM
      take $x $y [expr {$x + $width}] [expr {$y + 1}]
      dict incr placed [$master getName]
      incr count
      incr added
    }
  }
  puts "flow: [expr {$count - $before}] decaps beside [llength $served] $kind cells"
}
global_connect
check_placement -verbose

set channel [open $layout_dir/decap.txt w]
puts $channel "# Decap cells placed by flow/decap.tcl: cell count"
dict for {master number} $placed {
  puts $channel "$master $number"
  puts "flow: $number $master"
}
close $channel
puts "flow: $count decap cells"

save_stage decap
