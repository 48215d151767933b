# Clock tree, then timing repair in every mode at both corners

source flow/load.tcl
load_design place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# Divider at the root
# The control clock runs from the core_clk pin through the divider, its
# output inverter and the test mux before its own tree starts, and must
# arrive within 420 ps. These cells, and the gate that feeds the divider
# back, are sized up where they carry the clock, put beside the pin, where
# the root net is short and its edge sharp, and fixed there.
set divider [find_inst *u_divider.divided*]
set test_mux [find_inst *u_divider.u_test_mux]
set inverter [driver_of [[$test_mux findITerm A1] getNet]]
set feedback [driver_of [[$divider findITerm D] getNet]]
set db [ord::get_db]
$divider swapMaster [$db findMaster $divider_master]
if {[string match INV* [[$inverter getMaster] getName]]} {
  $inverter swapMaster [$db findMaster $divider_inverter_master]
}
set clock_pin [$block findBTerm core_clk]
set pin_x [[[lindex [$clock_pin getBPins] 0] getBBox] xMin]
set core [$block getCoreArea]
set x [expr {max([$core xMin], $pin_x) + round(1.0 * $dbu)}]
set y [expr {[$core yMin] + round(0.5 * $dbu)}]
set root_cells [lsort -unique [list $divider $inverter $test_mux $feedback]]
foreach inst $root_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# The moved cells' data inputs, such as the test mode select, now come from
# far away and need their slew repaired
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# Tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Root tap for the control clock
# The divider and the test mux leave the balanced tree and hang on the
# core_clk pin's own net, so that the control tree starts early enough for
# its insertion cap. The phase register stays on the balanced tree.
set root [$clock_pin getNet]
foreach {inst pin} [list $divider CLK $test_mux B1] {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $root
}

# Core tree delay
# The control tree starts behind the divider and the test mux, some 75 ps
# after the core tree at SS. A chain of buffers ahead of the core tree's
# root buffer takes part of that back. Its length is set for the setup and
# hold window of the AXI outputs that port_enable gates, not to balance the
# two trees.
set root_buffer ""
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "no root buffer on the core_clk net"
}
set tail [$root_buffer findITerm A]
$tail disconnect
set net $root
lassign [$root_buffer getLocation] x y
for {set index 0} {$index < $core_delay_cells} {incr index} {
  set cell [odb::dbInst_create $block [$db findMaster $core_delay_master] core_clk_delay_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block core_clk_delayed_$index]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend root_cells $cell
}
$tail connect $net
global_connect
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# Early port_enable
# port_enable launches the six AXI4-Lite outputs that it gates, which have
# one core cycle less the 0.8 ns budget against the control tree, so its
# register hangs a few buffers above its leaf and takes its clock earlier.
set port_enable [find_inst *u_clocking.port_enable*]
set clock_iterm [$port_enable findITerm CLK]
set net [$clock_iterm getNet]
for {set level 0} {$level < $port_enable_lift} {incr level} {
  set buffer [driver_of $net]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "port_enable's clock meets [$buffer getName], not a buffer, $level levels above it"
  }
  set net [[$buffer findITerm A] getNet]
}
$clock_iterm disconnect
$clock_iterm connect $net
puts "flow: port_enable clocked from [$net getName], $port_enable_lift buffers above its leaf"

# Repair in every mode at both corners
# Port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
load_scenes
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set channel [open $layout_dir/cts_clocks.txt w]
foreach scene $scene_names {
  set_mode $scene
  puts $channel "==== $scene"
  sta::with_output_to_variable text {
    report_clock_latency -scenes $scene
    report_clock_skew -scenes $scene
  }
  puts $channel $text
}
close $channel
# Unloaded input bits read as open endpoints once their delays take a
# reference pin; they are reported here and left to sign-off.
if {[catch {report_constraint_problems} message]} {
  puts "flow: $message"
}
report_timing_summary $layout_dir/cts_timing.txt
save_stage cts
