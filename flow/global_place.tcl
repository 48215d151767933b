# Fabric-port fence, then timing-driven global placement

source flow/load.tcl
load_design scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fabric-port registers
# These are the flops within two cells of a fab_* port: the input
# registers behind their enable gates, and the output registers ahead of
# their inverters. They and the cells between them and the port are the
# only ones that may sit in the strip east of the buffer, so that no other
# logic pulls wires across the lane 3 macros.
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The cells from a net to the registers that it reaches within depth cells,
# forward from an input or backward from an output
proc port_path {net forward depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    if {$depth == 0} {
      continue
    }
    set behind {}
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) &&
          $next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
        lappend behind {*}[port_path $next $forward [expr {$depth - 1}]]
      }
    }
    if {[llength $behind] > 0} {
      lappend found $inst {*}$behind
    }
  }
  return $found
}

set strip_registers {}
foreach bterm [$block getBTerms] {
  if {[string match fab_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    lappend strip_registers {*}[port_path [$bterm getNet] $forward 2]
  }
}
set strip_registers [lsort -unique $strip_registers]

# The strip runs from the keep-out east of lane 3 to the core's east edge
set strip_west 0
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[3\\?\]\.u_bank} [$inst getName]]} {
    set strip_west [expr {max($strip_west, [[$inst getBBox] xMax] + round($macro_keepout * $dbu))}]
  }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block fabric_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_west [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region fabric_strip]
foreach inst $strip_registers {
  $group addInst $inst
}
puts [format "flow: %d fabric-port registers and port cells fenced east of x = %.3f um" \
  [llength $strip_registers] [expr {$strip_west / double($dbu)}]]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_stage global_place
