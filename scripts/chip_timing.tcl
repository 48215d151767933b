# Chip-level timing of one corner's timing model with the AXI4-Lite master's registers
# Usage: CHIP_CORNER=ss CHIP_MODEL=csidma_ss.lib CHIP_SDC=file CELLS_DIR=dir sta -exit scripts/chip_timing.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CHIP_CORNER)
set model $::env(CHIP_MODEL)
set sdc $::env(CHIP_SDC)
set passed 0
set failed 0
proc result {ok name detail} {
  global passed failed corner
  if {$ok} {
    incr passed
    puts "PASS chip/$corner/$name $detail"
  } else {
    incr failed
    puts "FAIL chip/$corner/$name $detail"
  }
}

proc finish {} {
  global passed failed
  puts "chip_timing: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc summary {names} {
  if {[llength $names] == 0} {
    return "none"
  }
  return "[llength $names], such as [lrange $names 0 2]"
}

# The rule. Six outputs are gated by port_enable, which rises on an unmarked
# core_clk edge, and ctl_phase toggles on every edge, so these seven can
# change one cycle before the master samples them. Every other AXI4-Lite
# pin is launched or sampled by ctl_clk flops alone. The responses are tied
# to OKAY inside the block and the two low address bits are ignored, so
# these have no arc.
set single_cycle {axil_awready axil_wready axil_arready axil_bvalid axil_rvalid irq ctl_phase}
set untimed_pins {axil_bresp[0] axil_bresp[1] axil_rresp[0] axil_rresp[1]
  axil_awaddr[0] axil_awaddr[1] axil_araddr[0] axil_araddr[1]}

# Wire between each pin and its master register: one that fits the 0.8 ns
# budget outside the block, and 1 ns, which a multicycle would let through
# on a single-cycle output
set budget_wire 700
set long_wire 1000

# Master registers from the kit, the block from its model
set libraries {}
foreach line [split [read_text $::env(CELLS_DIR)/libs_$corner.txt] \n] {
  lappend libraries [string trim $line]
}
read_liberty [lsearch -inline -glob $libraries *SEQ_RVT*]
read_liberty $model
read_verilog $root/tests/cases/chip/csidma_chip.v
link_design csidma_chip

# The constraints against the example of the integration notes, the first
# literal block of section AXI4-Lite and ctl_phase
set example {}
set state heading
foreach line [split [read_text $root/doc/integration.rst] \n] {
  switch $state {
    heading {
      if {$line eq "AXI4-Lite and ctl_phase"} {
        set state underline
      }
    }
    underline {
      set state text
    }
    text {
      if {[string match *:: [string trimright $line]] && ![string match ..* $line]} {
        set state block
      } elseif {[regexp {^-{3,}$} $line]} {
        break
      }
    }
    block {
      if {$line ne "" && ![string match "  *" $line]} {
        break
      }
      lappend example [string trimright [string range $line 2 end]]
    }
  }
}
set given [lmap line [split [string trim [read_text $sdc] \n] \n] {string trimright $line}]
set example [split [string trim [join $example \n] \n] \n]
set differs ""
foreach expected $example actual $given {
  if {$expected ne $actual} {
    set differs "first difference: \"$actual\" against \"$expected\""
    break
  }
}
result [expr {[llength $example] > 0 && $differs eq ""}] notes \
  "[file tail $sdc] against the notes' example of [llength $example] lines, [expr {$differs eq "" ? "equal" : $differs}]"

read_sdc $sdc

# Chip clock tree
# The chip delivers core_clk to the block early by the block's insertion
# (the model's maximum clock-tree path at a sharp edge), so the master
# registers are clocked that much after the block's pin.
set model_text [read_text $model]
set clock_pin [string range $model_text [string first {pin("core_clk")} $model_text] end]
if {![regexp {max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)[,"]} $clock_pin -> insertion]} {
  result 0 clock_tree "the model gives no maximum clock-tree path for core_clk"
  finish
}
set_propagated_clock [all_clocks]
set_assigned_delay -net -from [get_ports core_clk] -to [get_pins master_*/CLK] $insertion

# Pins and their master registers. Each net carries 5 fF, the load of the
# block's own output budgets.
set timed {}
set untimed {}
foreach net [get_nets {axil_* irq ctl_phase}] {
  set pin [get_pins -of_objects $net -filter "full_name =~ u_csidma/*"]
  set master [get_pins -of_objects $net -filter "full_name =~ master_*"]
  set name [get_property $pin lib_pin_name]
  dict set block_pins $name $pin
  if {[get_property $pin direction] eq "output"} {
    dict set wire_ends $name [list $pin $master]
  } else {
    dict set wire_ends $name [list $master $pin]
  }
  set_load 5 $net
  if {$name in $untimed_pins} {
    lappend untimed $name
  } else {
    lappend timed $name
  }
}
set marked {}
foreach name $timed {
  if {$name ni $single_cycle} {
    lappend marked $name
  }
}

proc set_wire {delay} {
  global wire_ends
  dict for {name ends} $wire_ends {
    set_assigned_delay -net -max -from [lindex $ends 0] -to [lindex $ends 1] $delay
    set_assigned_delay -net -min -from [lindex $ends 0] -to [lindex $ends 1] 0
  }
}

# Worst path through a pin: start, launch and capture edges, slack
proc worst_through {name side} {
  global block_pins
  with_output_to_variable text [list report_checks -through [dict get $block_pins $name] -path_delay $side \
    -format full_clock_expanded]
  set edges [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock core_clk \(rise edge\)} $text]
  if {![regexp {Startpoint: (\S+)\s+\(([^)]*)\)} $text -> start kind] || [llength $edges] != 4 ||
      ![regexp {([-0-9.]+)\s+slack \(} $text -> slack]} {
    return {}
  }
  return [list start $start kind $kind launch [lindex $edges 1] capture [lindex $edges 3] slack $slack]
}

set_wire $budget_wire
set period [get_property [get_clocks core_clk] period]

# Arcs. Each output has a clock-to-output arc from the block's core_clk, and
# each input a check against it.
set missing {}
foreach name $timed {
  set output [expr {[get_property [dict get $block_pins $name] direction] eq "output"}]
  foreach side {max min} {
    set path [worst_through $name $side]
    dict set paths $side $name $path
    if {$path eq ""} {
      lappend missing "$name ($side)"
    } elseif {$output && [dict get $path start] ne "u_csidma"} {
      lappend missing "$name ($side from [dict get $path start])"
    } elseif {$output && [dict get $path kind] ne "rising edge-triggered flip-flop clocked by core_clk"} {
      lappend missing "$name ($side from [dict get $path kind])"
    }
  }
}
result [expr {[llength $missing] == 0}] arcs \
  "[llength $timed] pins timed against core_clk, [llength $untimed] without arc, missing: [summary $missing]"

# Cycles between launch and capture, against the rule
foreach {group names cycles} [list single_cycle $single_cycle 1 marked_edges $marked 2] {
  set wrong {}
  foreach name $names {
    set path [dict get $paths max $name]
    if {$path eq ""} {
      lappend wrong "$name without path"
      continue
    }
    set taken [expr {round(([dict get $path capture] - [dict get $path launch]) / $period)}]
    if {$taken != $cycles} {
      lappend wrong "$name after $taken"
    }
  }
  result [expr {[llength $wrong] == 0}] $group \
    "[llength $names] pins to be captured [dict get {1 {one cycle} 2 {two cycles}} $cycles] after launch, captured otherwise: [summary $wrong]"
}

# Setup with the wire inside the budget, hold with no wire
foreach {side name wire} [list max setup $budget_wire min hold 0] {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  result [expr {$worst >= 0 && $violations == 0}] $name \
    [format "worst slack %.1f ps with %s, %d endpoints violated" $worst \
      [expr {$wire ? [format "%.1f ns of wire" [expr {$wire / 1000.0}]] : "no wire"}] $violations]
}

# Long wire. The constraints must flag every single-cycle output.
set_wire $long_wire
set met {}
set missed {}
set worst_wire {"" ""}
foreach name $single_cycle {
  set path [worst_through $name max]
  if {$path eq ""} {
    lappend met "$name without path"
    continue
  }
  set slack [dict get $path slack]
  if {$slack < 0} {
    lappend missed $name
  } else {
    lappend met "$name +$slack ps"
  }
  if {[lindex $worst_wire 1] eq "" || $slack < [lindex $worst_wire 1]} {
    set worst_wire [list $name $slack]
  }
}
result [expr {[llength $met] == 0}] long_wire \
  [format "%.1f ns of wire, %d of %d single-cycle outputs miss setup, worst %s ps at %s, met or untimed: %s" \
    [expr {$long_wire / 1000.0}] [llength $missed] [llength $single_cycle] [lindex $worst_wire 1] \
    [lindex $worst_wire 0] [summary $met]]

finish
