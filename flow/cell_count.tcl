#!/usr/bin/env tclsh
# Cell count of a flat netlist: logic cells are all cells but buffers and ties
#   tclsh flow/cell_count.tcl NETLIST

set path [lindex $argv 0]
if {$path eq "" || ![file readable $path]} {
  puts stderr "cell_count: cannot read '$path'"
  exit 1
}
set channel [open $path r]
set text [read $channel]
close $channel

set counts [dict create total 0 buffers 0 ties 0 inverters 0 registers 0 clock_gates 0 macros 0]
foreach {match master} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
  if {$master in {module input output inout wire assign}} {
    continue
  }
  dict incr counts total
  switch -regexp -- $master {
    {^(BUF|HB)[^_]*_ASAP7} { dict incr counts buffers }
    {^TIE(HI|LO)} { dict incr counts ties }
    {^(INV|CKINV)} { dict incr counts inverters }
    {^(DFF|SDF|DHL|DLL)} { dict incr counts registers }
    {^ICG} { dict incr counts clock_gates }
    {^fake} { dict incr counts macros }
  }
}
dict set counts logic_cells [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]

foreach key {logic_cells total buffers ties inverters registers clock_gates macros} {
  puts [format "%-12s %d" $key [dict get $counts $key]]
}
