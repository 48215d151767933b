# Design repair and detailed placement

source flow/load.tcl
load_design spares
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer on every port that switches, so that each port sees one known pin
buffer_ports -inputs -outputs

# Macro branches
# A net that reaches several macros, such as a buffer bank's shared
# address, gets a buffer in front of each macro pin. The macro pins need
# hold delay at every corner, and hold repair puts it beside the driver of
# the failing pin's net. On a shared net that was one small delay cell
# driving the whole net to three macros, at the slew limit.
set dbu [$block getDbUnitsPerMicron]
set branches 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]] macro_west macro_east
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set macro_loads 0
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
        incr macro_loads
      }
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$macro_loads < 2 || $tied} {
      continue
    }
    # Outside the keep-out, level with the pin, on the side of the pin face
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x - $macro_west < $macro_east - $pin_x} {
      set x [expr {($macro_west - ($macro_keepout + 1.0) * $dbu) / double($dbu)}]
    } else {
      set x [expr {($macro_east + ($macro_keepout + 1.0) * $dbu) / double($dbu)}]
    }
    set y [expr {$pin_y / double($dbu)}]
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell [get_lib_cells */$macro_branch_buffer] -load_pins $pin \
      -location [list $x $y] -buffer_name macro_branch_$branches -net_name macro_branch_net_$branches
    incr branches
  }
}
puts "flow: $branches macro pins on a shared net given a branch buffer"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement -verbose

# Spare groups stay where they are now legal. The tree's repairs moved
# spare cells as far as 44 um otherwise, out of reach of the cells that
# they stand for.
set spares_held 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares_held
  }
}
puts "flow: $spares_held spare cells held in place"
check_macros
check_supplies

# Timing at SS before the clock tree
estimate_parasitics -placement
report_constraint_problems
report_timing_summary $layout_dir/place_timing.txt

# Netlist for the equivalence check, without the taps
write_verilog -remove_cells [list [[ord::get_db] findMaster $tap_cell]] $layout_dir/place.v
save_stage place
