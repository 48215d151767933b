# Scan stitch by location, after global placement
# Chains hold flops of one clock domain each. A domain's flops are walked
# in bands of rows, west to east and back, and the walk is cut into chains
# of nearly equal length.

source flow/load.tcl
load_design global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_domain [[$inst findITerm CLK] getNet]] $inst
  }
}

# Chains by domain: each domain gets what its length needs, and the rest
# are shared out by size so that chains come out of even length
set total 0
set assigned 0
dict for {domain members} $flops {
  set count [llength $members]
  incr total $count
  dict set chains_of $domain [expr {int(ceil($count / double($scan_chain_max)))}]
  incr assigned [dict get $chains_of $domain]
}
if {$assigned > $scan_chains} {
  error "$total scan flops need $assigned chains of $scan_chain_max, more than $scan_chains"
}
while {$assigned < $scan_chains} {
  set longest ""
  set longest_length 0
  dict for {domain members} $flops {
    set length [expr {[llength $members] / double([dict get $chains_of $domain])}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr assigned
}

# Synchronizer first stages may sit inside a chain but never end one
proc first_stage {inst} {
  return [regexp {\.stage\\?\[0\\?\]} [$inst getName]]
}

set chains {}
foreach domain [lsort [dict keys $flops]] {
  set walk {}
  foreach inst [dict get $flops $domain] {
    lassign [location $inst] x y
    set band [expr {int($y / $scan_band)}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend walk [list $band $along [$inst getName] $inst]
  }
  set walk [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $walk]]]
  set walk [lmap entry $walk {lindex $entry 3}]
  set count [dict get $chains_of $domain]
  set size [llength $walk]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last [expr {($part + 1) * $size / $count - 1}]
    set chain [lrange $walk $first $last]
    set last [expr {[llength $chain] - 1}]
    while {$last >= 0 && [first_stage [lindex $chain $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain of $domain holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend chains [list $domain $chain]
  }
}

# Stitch: scan_in, SI from the QN before it, scan_out
proc output_net {inst index} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$index"]
    $iterm connect $net
  }
  return $net
}

set report [open $layout_dir/scan_chains.txt w]
set index 0
set number -1
foreach entry $chains {
  lassign $entry domain chain
  incr number
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan port for chain $number"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst [incr index]]
  }

  # scan_out was tied low until now
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }

  puts $report "chain $number $domain [llength $chain]"
  puts [format "flow: chain %2d %-8s %4d flops" $number $domain [llength $chain]]
}
close $report

# Every scan flop is on a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}

save_stage scan_stitch
