# Damages a copy of the placed design in five ways that the floorplan
# check must catch: an unmirrored buffer column, a fabric pin on the north
# edge, a packet start pin away from its valid, a scan chain that forks and
# a die wider than the frozen outline.

source flow/load.tcl
load_design place
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[0\\?\]\.u_bank0\.} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
  }
}

place_pin -pin_name fab_up -layer M5 -location [list 20.0 [expr {[[$block getDieArea] yMax] / 1000.0}]] \
  -force_to_die_boundary

# csi1_sop and csi1_data[16] trade places
set places {}
foreach name {csi1_sop csi1_data[16]} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  lappend places [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {[[$block getDieArea] yMax] / 1000.0}]]
}
foreach name {csi1_data[16] csi1_sop} place $places {
  lassign $place layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# The first flop of chain 1, behind its port buffer, moves onto scan_in[0]
set first [$block findBTerm "scan_in\[0\]"]
set second [$block findBTerm "scan_in\[1\]"]
set nets [list [$second getNet]]
set moved 0
while {[llength $nets] > 0 && !$moved} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect [$first getNet]
      set moved 1
      break
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {!$moved} {
  error "no scan flop found behind scan_in\[1\]"
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 1000}] [$die yMax]]

write_db $layout_dir/bad_place.odb
write_def $layout_dir/bad_place.def
