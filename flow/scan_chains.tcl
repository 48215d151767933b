# Scan chain view of the final database, for chip test

source flow/load.tcl
read_db $layout_dir/final.odb
set block [ord::get_db_block]

# Instance names as the netlist writes them, without the escapes
proc netlist_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Next stops of a scan net: scan flop inputs and scan_out ports reached
# through buffers and inverters (clock inverters too, which repair can use),
# each with the inverters on the way
proc next_stops {net} {
  set stops {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current inversions
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set count [expr {[regexp {^(CK)?INV} $master] ? $inversions + 1 : $inversions}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $count]
          }
        }
      }
    }
  }
  return $stops
}

# In test mode the divider's mux passes core_clk to the control domain, so
# core_clk shifts the control chains as well as the core chains.
set shift_clock {core_clk core_clk ctl_clk core_clk rx_clk rx_clk}

# Trace each chain from its scan_in
set chain_rows {}
set flop_rows {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$scan_in is missing or open"
  }
  set net [$bterm getNet]
  set flops {}
  set domains {}
  set inversions 0
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      error "chain $chain forks or ends after [llength $flops] flops: $stops"
    }
    lassign [lindex $stops 0] kind target hops
    incr inversions $hops
    if {$kind eq "port"} {
      set scan_out $target
      break
    }
    if {[lsearch -exact $flops $target] >= 0} {
      error "chain $chain loops at [netlist_name $target]"
    }
    lappend flops $target
    lappend domains [clock_domain [[$target findITerm CLK] getNet]]
    lappend flop_rows [list $chain [llength $flops] $inversions [netlist_name $target]]

    # The scan flop gives out the complement of what it took in
    incr inversions
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $chain breaks after [netlist_name $target]"
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    error "chain $chain spans domains $domains"
  }
  set domain [lindex $domains 0]
  set length [llength $flops]
  if {$length > $scan_chain_max} {
    error "chain $chain holds $length flops"
  }
  incr total $length
  lappend chain_rows [list $chain $scan_in $scan_out $domain [dict get $shift_clock $domain] \
    $length $inversions [netlist_name [lindex $flops 0]] [netlist_name [lindex $flops end]]]
  puts [format "flow: chain %2d %-12s %-13s %-8s %4d flops, %4d inversions" \
    $chain $scan_in $scan_out $domain $length $inversions]
}

# Every scan flop on a chain, spares aside
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "chains hold $total flops, the design has $scan_flops scan flops"
}

# Chain table, then the flops of each chain from scan_in to scan_out
set scan_file $::env(VIEWS_DIR)/${design_top}_scan.txt
set channel [open $scan_file w]
puts $channel "# Scan chains of $design_top, written by flow/scan_chains.tcl from the final database"
puts $channel "# chain number scan_in scan_out domain shift_clock length inversions first_flop last_flop"
foreach row $chain_rows {
  puts $channel "chain [join $row]"
}
puts $channel "# flop chain position inversions instance"
foreach row $flop_rows {
  puts $channel "flop [join $row]"
}
close $channel
puts "flow: [llength $chain_rows] chains of $total scan flops written to $scan_file"
