# Spare cell view from the final database
# Places are cell origins, as in the DEF. A group's centre is the mean of
# its cells' origins.

source flow/load.tcl
load_design final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc origin {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set spares {}
set others {}
set sums [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
    lappend others $inst
    continue
  }
  set group [scan $group %d]
  set domain -
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    set domain [clock_domain [$clock getNet]]
  }
  # A spare is used once any input has left its tie net, or its output drives
  set state free
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} &&
        ($net eq "NULL" || ![string match spare_g*_tie_* [$net getName]])} {
      set state used
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_g*_tie_* [$net getName]]} {
      set state used
    }
  }
  lassign [origin $inst] x y
  lappend spares [list [$inst getName] $master $x $y $group $domain $state]
  if {[dict exists $sums $group]} {
    lassign [dict get $sums $group] sum_x sum_y count
  } else {
    lassign {0.0 0.0 0} sum_x sum_y count
  }
  dict set sums $group [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
}
if {[llength $spares] == 0} {
  error "the final database holds no spare cells"
}

set centres [dict create]
dict for {group sum} $sums {
  lassign $sum sum_x sum_y count
  dict set centres $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Reach
set reach 0.0
set farthest ""
foreach inst $others {
  lassign [origin $inst] x y
  set best 1e9
  dict for {group point} $centres {
    set best [expr {min($best, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
  }
  if {$best > $reach} {
    set reach $best
    set farthest [$inst getName]
  }
}

set total [expr {[llength $spares] + [llength $others]}]
set share [expr {100.0 * [llength $spares] / $total}]
set spare_file $::env(VIEWS_DIR)/${design_top}_spares.txt
set channel [open $spare_file w]
puts $channel "# Spare cells of $design_top, written by flow/spare_list.tcl from the final database"
puts $channel [format "# %d spare cells of %d cell instances (%.2f%%), taps, fill and decap aside" \
  [llength $spares] $total $share]
puts $channel [format "reach %.3f %s" $reach $farthest]
puts $channel "# group number centre_x_um centre_y_um cells"
dict for {group point} $centres {
  puts $channel [format "group %d %.3f %.3f %d" $group {*}$point]
}
puts $channel "# spare instance cell x_um y_um group clock_domain free|used"
set used 0
set left [dict create]
foreach spare [lsort -index 0 $spares] {
  lassign $spare name master x y group domain state
  puts $channel [format "spare %s %s %.3f %.3f %d %s %s" $name $master $x $y $group $domain $state]
  if {$state eq "used"} {
    incr used
  } else {
    dict incr left "$group $master"
  }
}
puts $channel "# free spares by group and cell"
foreach key [lsort -dictionary [dict keys $left]] {
  puts $channel "free $key [dict get $left $key]"
}
close $channel
puts [format "flow: %d spare cells in %d groups, %d used, %.2f%% of %d cells, every cell within %.1f um of a group (farthest %s)" \
  [llength $spares] [dict size $centres] $used $share $total $reach $farthest]
