# Hand-off views of the final layout: the abstract, or one corner's timing model

source flow/load.tcl
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
read_db $layout_dir/final.odb

# Abstract
# The grid gives only its M9 straps as pins. The M8 straps are added as pins
# in this session alone, so that the top can join the supplies on either layer.
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {[$wire isVia] || [$layer getName] ne "M8" || [$wire getWireShapeType] ne "STRIPE"} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    puts "flow: $net_name gets $straps M8 straps as pins, [llength [$bterm getBPins]] pins in all"
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  puts "flow: abstract written"
  exit
}

# Timing model of one corner
# Only this corner's libraries are loaded: with both corners in one session
# the fast model takes the slow clock-to-output and hides hold at the top.
set corner $view
foreach lib [concat [lines_of $::env(CELLS_DIR)/libs_$corner.txt] $macro_libs] {
  read_liberty $lib
}
read_spef $layout_dir/final.spef

# Functional constraints for the model. The port drivers are left out,
# since the model would count the clock port's driver into every arc, and so
# are the global derates, which the top applies to the model's arcs itself.
# The SRAM derates that scale the typical views to this corner stay.
set source [open $::env(FUNC_SDC) r]
set lines {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line] ||
      [regexp {^\s*set_timing_derate\s+-(early|late)\s+[0-9.]+\s+-(cell|net)_delay\s*$} $line]} {
    continue
  }
  lappend lines $line
}
close $source
set sdc $views_dir/model_$corner.sdc
set channel [open $sdc w]
puts $channel "# Written by flow/views.tcl from the functional constraints"
puts $channel [join $lines \n]
close $channel

set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
puts [format "flow: %s setup %.1f ps, hold %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

write_timing_model -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib
puts "flow: $corner timing model written"
