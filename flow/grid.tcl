# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

source flow/load.tcl
load_design floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 runs across the macros and meets their M4 supply pins. M7 only joins
# M6 to the mesh; its straps stand 10.8 um apart, so most of it is left to
# signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing on V6 and V8 than the default via
# arrays give, so those arrays get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_keepout
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Pin columns
# Between a macro's M4 pin column and its own M4 obstruction lies a sliver
# that holds only the ends of its supply straps. The router once dropped an
# M5 via into it to reach a pin, against a strap. M5 is therefore closed
# over each sliver, apart from where a supply strap of the grid crosses it.
set dbu [$block getDbUnitsPerMicron]
set m4 [[ord::get_db_tech] findLayer M4]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_spacing [$m5 getSpacing]
set m5_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend m5_straps [list [$wire xMin] [$wire xMax]]
      }
    }
  }
}
set closed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set pin_edge 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set pin_edge [expr {max($pin_edge, [$box xMax])}]
      }
    }
  }
  set blocked [$master getWidth]
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m4} {
      set blocked [expr {min($blocked, [$box xMin])}]
    }
  }
  set bbox [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$bbox xMax] - $blocked}]
    set x1 [expr {[$bbox xMax] - $pin_edge}]
  } else {
    set x0 [expr {[$bbox xMin] + $pin_edge}]
    set x1 [expr {[$bbox xMin] + $blocked}]
  }
  set crossed 0
  foreach strap $m5_straps {
    lassign $strap left right
    if {$left < $x1 + $m5_spacing && $right > $x0 - $m5_spacing} {
      set crossed 1
    }
  }
  if {!$crossed} {
    odb::dbObstruction_create $block $m5 $x0 [$bbox yMin] $x1 [$bbox yMax]
    incr closed
  }
}
puts "flow: M5 closed over $closed macro pin columns"

check_supplies

save_stage grid
