#!/usr/bin/env tclsh
# Approved cells and SLVT share of a routed netlist
#   tclsh signoff/checks/cells.tcl NETLIST LISTDIR
# The approved list is rebuilt from the installed kit into a scratch folder
# and must equal LISTDIR's, which the flow used.

set netlist [lindex $argv 0]
set list_dir [lindex $argv 1]

# The specification's SLVT cap
set slvt_cap 0.35

set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name $detail"
  } else {
    incr failed
    puts "FAIL $name $detail"
  }
}

proc finish {} {
  global passed failed
  puts "check_cells: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

if {$netlist eq "" || ![file readable $netlist]} {
  result 0 cells/netlist "cannot read '$netlist'"
  finish
}
if {$list_dir eq "" || ![file readable $list_dir/approved.txt]} {
  result 0 cells/list "cannot read '$list_dir/approved.txt'"
  finish
}

# List rebuilt from the kit
set scratch [file join [file dirname [file normalize $list_dir]] cells_rebuilt]
file delete -force $scratch
set status [catch {exec tclsh flow/cell_list.tcl $scratch 2>@1} message]
if {$status} {
  result 0 cells/rebuilt "the list script failed: [lindex [split $message \n] end]"
  finish
}
set built [lrange [split [string trim [read_file $list_dir/approved.txt]] \n] 1 end]
set rebuilt [lrange [split [string trim [read_file $scratch/approved.txt]] \n] 1 end]
result [expr {$built eq $rebuilt && [llength $built] > 0}] cells/rebuilt \
  "[llength $rebuilt] approved cells from the kit, [llength $built] in the list that the flow used"

# Every instance on the rebuilt list
set status [catch {exec tclsh flow/cell_list.tcl -check $netlist $scratch} message]
set summary [lindex [split [string trim $message] \n] end]
set banned [lsearch -all -inline [split $message \n] BANNED*]
result [expr {!$status}] cells/approved "$summary [lrange $banned 0 2]"

# SLVT share of the standard-cell instances
set total 0
set slvt 0
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} [read_file $netlist]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$total == 0} {
  result 0 slvt/share "no standard cells in $netlist"
} else {
  set share [expr {double($slvt) / $total}]
  result [expr {$share <= $slvt_cap}] slvt/share \
    [format "%d of %d instances, %.1f%%, cap %.0f%%" $slvt $total [expr {100.0 * $share}] [expr {100.0 * $slvt_cap}]]
}

finish
