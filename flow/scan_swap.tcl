# Scan flop swap, after the floorplan
# Every plain flop becomes its scan twin with SE on scan_en. SI stays open
# until the chains are stitched by location after global placement.

source flow/load.tcl
load_design grid
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> base vt]} {
    continue
  }
  if {![string match DFF* $base]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept [$inst getName]
    continue
  }
  if {![dict exists $scan_swap $base]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin of $master in the libraries"
  }

  # The twin has more pins, so it replaces the flop under the same name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies

puts "flow: $swapped flops swapped to scan flops, [llength $kept] left out: $kept"
save_stage scan_swap
