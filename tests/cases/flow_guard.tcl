# Breaks one thing that the flow must stop on, chosen by GUARD: a query
# that matches nothing, an endpoint left open, a loose supply pin or an
# illegal macro. The script must end in an error.

source flow/load.tcl

switch $::env(GUARD) {
  sdc - endpoint {
    load_design grid
    report_constraint_problems
  }
  supply {
    load_design grid
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies
  }
  macro {
    load_design grid
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
      }
    }
    lassign [[lindex $macros 0] getLocation] x y
    [lindex $macros 1] setPlacementStatus PLACED
    [lindex $macros 1] setLocation [expr {$x + 1000}] $y
    [lindex $macros 1] setPlacementStatus LOCKED
    check_macros
  }
}
puts "flow_guard: $::env(GUARD) was not caught"
