# Setup slack at every cell input of the final database, for the choice of
# where a metal-only change mends its logic

source flow/load.tcl
set ::clock_tree_built 1
load_design final scenes
read_spef $layout_dir/final.spef
set block [ord::get_db_block]

set channel [open $::env(PIN_SLACK_FILE) w]
puts $channel "# instance pin setup_slack_ps, worst of the scenes, from flow/pin_slack.tcl"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack]} {
      puts $channel "[string map {\\\[ \[ \\\] \]} [$inst getName]] [[$iterm getMTerm] getName] [format %.1f $slack]"
      incr count
    }
  }
}
close $channel
puts "flow: setup slack of $count cell inputs written"
