# Metal-only change on the released routed database

source flow/load.tcl
set ::clock_tree_built 1
load_design start scenes

# Names of the change's own nets. A change made on an earlier change's
# database gives its own prefix (ECO_NAME), as the patch does.
set eco_name eco
if {[info exists ::env(ECO_NAME)]} {
  set eco_name $::env(ECO_NAME)
}
set new_nets ${eco_name}_net_*
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names in the patch are the routed netlist's, without Verilog escapes
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  error "the routed database has no [string tolower $kind] $name"
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Slack on extracted wires, each scene
proc scene_slacks {label spef} {
  global scene_names
  read_spef $spef
  set slacks {}
  foreach scene $scene_names {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    lappend slacks [list $scene $setup $hold]
    puts [format "flow: %-6s %-8s setup %7.1f ps, hold %7.1f ps" $label $scene $setup $hold]
  }
  return $slacks
}


# Patch
set gates {}
set rewires {}
set channel [open $::env(ECO_PATCH_FILE) r]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    gate {
      set pins {}
      foreach pair [lrange $line 3 end] {
        lassign [split $pair =] pin net
        dict set pins $pin $net
      }
      lappend gates [list [lindex $line 1] [lindex $line 2] $pins]
    }
    flop {
      set pins {}
      foreach pair [lrange $line 3 end] {
        lassign [split $pair =] pin net
        if {$pin ne "register"} {
          dict set pins $pin $net
        }
      }
      lappend gates [list [lindex $line 1] "flop_[lindex $line 2]" $pins]
    }
    rewire {
      lappend rewires [lrange $line 1 3]
    }
    default {
      error "unread patch line: $line"
    }
  }
}
close $channel
puts "flow: patch of [llength $gates] gates and flops, [llength $rewires] pins rewired"

# Slack before the change, on the release's own parasitics, since
# extraction here would drop the router's patches from the database
proc changed_paths {scenes endpoints rewired} {
  set report ""
  foreach scene $scenes {
    foreach side {max min} {
      append report "== $scene $side\n"
      if {[llength $endpoints] > 0} {
        sta::with_output_to_variable text {
          report_checks -scenes $scene -path_delay $side -to [get_pins $endpoints] -format end -group_path_count 20
        }
        append report [string trim $text] "\n"
      }
      foreach through $rewired {
        set objects [expr {[string match */* $through] ? [get_pins $through] : [get_ports $through]}]
        sta::with_output_to_variable text {
          report_checks -scenes $scene -path_delay $side -through $objects -format end
        }
        append report [string trim $text] "\n"
      }
    }
  }
  return $report
}
set before [scene_slacks before $layout_dir/start.spef]
set rewired_before {}
foreach rewire $rewires {
  lassign $rewire inst_name pin
  if {$inst_name eq "PORT"} {
    lappend rewired_before $pin
  } else {
    lappend rewired_before "[[find_object Inst $inst_name] getName]/$pin"
  }
}
set paths_before [changed_paths $scene_names {} $rewired_before]

# Free spares by kind: every input still on a spare tie net
set spare_kind {INV invx2 BUF bufx2 NAND2 nand2x1 NOR2 nor2x1 AOI22 aoi22x1}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_(\w+?)_\d+$} [$inst getName] -> group kind]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" &&
        ($net eq "NULL" || ![string match spare_g*_tie_* [$net getName]])} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "flow: [llength $insts] free spares of kind $kind"
}

# The spare list of the release that this change starts from must name the
# same free spares, ties aside
if {[info exists ::env(ECO_SPARE_FILE)]} {
  set listed {}
  set channel [open $::env(ECO_SPARE_FILE) r]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "spare" && [lindex $line end] eq "free" && ![string match *_tie* [lindex $line 1]]} {
      lappend listed [lindex $line 1]
    }
  }
  close $channel
  set found {}
  dict for {kind insts} $free {
    foreach inst $insts {
      if {![string match *_tie* [$inst getName]]} {
        lappend found [$inst getName]
      }
    }
  }
  if {[lsort $listed] ne [lsort $found]} {
    error "the database's free spares differ from $::env(ECO_SPARE_FILE):\
[llength $found] found, [llength $listed] listed"
  }
  puts "flow: [llength $found] free spares, as $::env(ECO_SPARE_FILE) lists them"
}

# Where each gate should sit: the mean place of the existing cells that it
# connects to, or else of the whole patch. A pin with little setup slack
# before the change pulls harder, so that the new wire on a long path stays
# short and the slack-rich nets take the long wires.
proc pin_weight {iterm} {
  global eco_place_slack eco_place_weight
  set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
  if {![string is double -strict $slack]} {
    return 1.0
  }
  return [expr {1.0 + $eco_place_weight * max(0.0, min(1.0, ($eco_place_slack - $slack) / $eco_place_slack))}]
}

# A net that an input port's buffer drives carries the port's external
# delay, so it pulls as hard as a net with no slack.
proc net_places {net_name} {
  global eco_place_weight
  set places {}
  if {[string match $::new_nets $net_name] || $net_name in {CONST0 CONST1}} {
    return {}
  }
  set net [find_object Net $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set weight [pin_weight $iterm]
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] > 0} {
          set weight [expr {1.0 + $eco_place_weight}]
        }
      }
      lappend places [list {*}[location [$iterm getInst]] $weight]
    }
  }
  return $places
}

set all_places {}
foreach rewire $rewires {
  lassign $rewire inst_name pin net_name
  if {$inst_name ne "PORT"} {
    lappend all_places [location [find_object Inst $inst_name]]
  }
}
foreach gate $gates {
  dict for {pin net_name} [lindex $gate 2] {
    lappend all_places {*}[net_places $net_name]
  }
}
proc mean {places} {
  set sum_x 0.0
  set sum_y 0.0
  set sum 0.0
  foreach place $places {
    set weight [expr {[llength $place] > 2 ? [lindex $place 2] : 1.0}]
    set sum_x [expr {$sum_x + $weight * [lindex $place 0]}]
    set sum_y [expr {$sum_y + $weight * [lindex $place 1]}]
    set sum [expr {$sum + $weight}]
  }
  return [list [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
}
if {[llength $all_places] == 0} {
  error "the patch touches no existing cell"
}
set patch_centre [mean $all_places]

# Nets made or touched
set touched [dict create]
proc net_for {net_name group} {
  global block touched
  if {$net_name eq "CONST0"} {
    return ""
  }
  if {$net_name eq "CONST1"} {
    set tie [$block findInst ${group}_tiehi_0]
    set iterm [$tie findITerm H]
    if {[$iterm getNet] eq "NULL"} {
      set kept [$tie isDoNotTouch]
      $tie setDoNotTouch 0
      $iterm connect [odb::dbNet_create $block ${group}_tie_high]
      $tie setDoNotTouch $kept
    }
    set net [$iterm getNet]
  } elseif {[string match $::new_nets $net_name]} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
  } else {
    set net [find_object Net $net_name]
  }
  dict set touched [$net getName] $net
  return $net
}

# New flops' inputs and rewired pins, for the slack report
set endpoints {}
set rewired {}

# Spares taken, nearest first
# No cell is added, moved or resized, fill included. A spare's inputs leave
# their tie nets for the patch's nets.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $crossing_layer $crossing_adjustment
global_route -start_incremental
set report [open $layout_dir/eco_cells.txt w]
puts $report "# patch gate, kind, spare taken, its place in um, distance to the gate's cells in um"
# Spares by place. A new net's places are the cells that it reaches in the
# routed database (its driver, the loads moved onto it) and the spares of
# the gates on it. Each gate takes the nearest free spare to the mean of its
# nets' places, and the choice is made again a few times, since a chain of
# new gates only finds its place once its neighbours have theirs.
set fixed_places [dict create]
foreach rewire $rewires {
  lassign $rewire inst_name pin net_name
  if {$inst_name ne "PORT"} {
    set inst [find_object Inst $inst_name]
    dict lappend fixed_places $net_name [list {*}[location $inst] [pin_weight [$inst findITerm $pin]]]
  }
}
set gate_kind [dict create]
set gate_nets [dict create]
set net_gates [dict create]
foreach gate $gates {
  lassign $gate gate_name kind pins
  if {[string match flop_* $kind]} {
    dict set gate_kind $gate_name $kind
  } elseif {[dict exists $spare_kind $kind]} {
    dict set gate_kind $gate_name [dict get $spare_kind $kind]
  } else {
    error "patch gate $gate_name of unknown kind $kind"
  }
  set nets [lsort -unique [dict values $pins]]
  dict set gate_nets $gate_name $nets
  foreach net_name $nets {
    if {[string match $new_nets $net_name]} {
      dict lappend net_gates $net_name $gate_name
    } elseif {![dict exists $fixed_places $net_name]} {
      dict set fixed_places $net_name [net_places $net_name]
    }
  }
}

set assigned [dict create]
proc gate_target {gate_name} {
  global gate_nets net_gates fixed_places assigned patch_centre
  set places {}
  foreach net_name [dict get $gate_nets $gate_name] {
    if {[dict exists $fixed_places $net_name]} {
      lappend places {*}[dict get $fixed_places $net_name]
    }
    if {[dict exists $net_gates $net_name]} {
      foreach other [dict get $net_gates $net_name] {
        if {$other ne $gate_name && [dict exists $assigned $other]} {
          lappend places [location [dict get $assigned $other]]
        }
      }
    }
  }
  return [expr {[llength $places] ? [mean $places] : $patch_centre}]
}

proc take_nearest {gate_name} {
  global free gate_kind assigned
  set spare_name [dict get $gate_kind $gate_name]
  set target [gate_target $gate_name]
  set best ""
  set best_distance 1e9
  foreach inst [expr {[dict exists $free $spare_name] ? [dict get $free $spare_name] : {}}] {
    lassign [location $inst] x y
    set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $spare_name for $gate_name"
  }
  dict set free $spare_name [lsearch -all -inline -not -exact [dict get $free $spare_name] $best]
  dict set assigned $gate_name $best
  return $best_distance
}

# A two-input gate with its inputs joined is an inverter
proc gate_class {kind pins} {
  if {$kind in {NAND2 NOR2} && [dict get $pins A] eq [dict get $pins B]} {
    return INV
  }
  return $kind
}

set spare_placer nearest
if {[info exists ::env(ECO_SPARE_PLACER)]} {
  set spare_placer $::env(ECO_SPARE_PLACER)
}
if {$spare_placer eq "anneal"} {
  # The whole change's choice at once (flow/eco_place.py): every net costs
  # its length, and far more beyond what its driver can reach
  set channel [open $layout_dir/eco_place_problem.txt w]
  dict for {kind insts} $free {
    if {[string match tie* $kind]} {
      continue
    }
    foreach inst $insts {
      puts $channel "spare [$inst getName] $kind [join [location $inst]]"
    }
  }
  set dumped [dict create]
  foreach gate $gates {
    lassign $gate gate_name kind pins
    set class [expr {[string match flop_* $kind] ? $kind : [gate_class $kind $pins]}]
    puts $channel "gate $gate_name $class"
    dict for {pin net_name} $pins {
      if {$net_name in {CONST0 CONST1}} {
        continue
      }
      puts $channel "pin $gate_name $pin $net_name [expr {$pin in {Y QN} ? "out" : "in"}]"
      if {[dict exists $dumped $net_name]} {
        continue
      }
      dict set dumped $net_name 1
      if {[dict exists $fixed_places $net_name]} {
        set weight 1.0
        foreach place [dict get $fixed_places $net_name] {
          puts $channel "fixed $net_name [lindex $place 0] [lindex $place 1]"
          if {[llength $place] > 2} {
            set weight [expr {max($weight, [lindex $place 2])}]
          }
        }
        puts $channel "weight $net_name $weight"
      }
      if {![string match $new_nets $net_name]} {
        set net [find_object Net $net_name]
        set count 0
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            puts $channel "driver $net_name [[[$iterm getInst] getMaster] getName]"
          } elseif {[incr count] <= 40} {
            puts $channel "fixed $net_name [join [location [$iterm getInst]]]"
          }
        }
        foreach bterm [$net getBTerms] {
          puts $channel "driver $net_name PORT"
        }
      }
    }
  }
  close $channel
  exec python3 flow/eco_place.py $layout_dir/eco_place_problem.txt --out $layout_dir/eco_place.txt \
    --iterations $eco_anneal_moves --seed 1 >@ stdout 2>@ stderr
  set channel [open $layout_dir/eco_place.txt r]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line word gate_name spare_name
    set inst [$block findInst $spare_name]
    regexp {^spare_g\d+_(\w+?)_\d+$} $spare_name -> kind
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    dict set assigned $gate_name $inst
  }
  close $channel
} else {
  foreach gate $gates {
    take_nearest [lindex $gate 0]
  }
}
for {set pass 1} {$spare_placer eq "nearest" && $pass <= $eco_place_passes} {incr pass} {
  set total 0.0
  foreach gate $gates {
    set gate_name [lindex $gate 0]
    set spare [dict get $assigned $gate_name]
    dict lappend free [dict get $gate_kind $gate_name] $spare
    dict unset assigned $gate_name
    set total [expr {$total + [take_nearest $gate_name]}]
  }
  puts [format "flow: spare choice pass %d, mean distance to the gate's places %.1f um" $pass \
    [expr {$total / max(1, [llength $gates])}]]
}

foreach gate $gates {
  lassign $gate gate_name kind pins
  set spare_name [dict get $gate_kind $gate_name]
  set best [dict get $assigned $gate_name]
  set best_distance [expr {hypot([lindex [location $best] 0] - [lindex [gate_target $gate_name] 0], \
    [lindex [location $best] 1] - [lindex [gate_target $gate_name] 1])}]
  regexp {^(spare_g\d+)_(\w+?)_\d+$} [$best getName] -> group host

  # A larger spare takes the function with inputs joined or tied: a
  # NAND2's pair of an AOI22 stays on its tie low, a NOR2's takes tie high
  if {![string match flop_* $kind]} {
    set class [gate_class $kind $pins]
    if {$class eq "INV"} {
      set input [expr {[dict exists $pins A] ? [dict get $pins A] : ""}]
      set output [dict get $pins Y]
      switch -- $host {
        invx2 { set pins [dict create A $input Y $output] }
        nand2x1 - nor2x1 { set pins [dict create A $input B $input Y $output] }
        aoi22x1 { set pins [dict create A1 $input A2 $input Y $output] }
      }
    } elseif {$host eq "aoi22x1" && $class eq "NAND2"} {
      set pins [dict create A1 [dict get $pins A] A2 [dict get $pins B] Y [dict get $pins Y]]
    } elseif {$host eq "aoi22x1" && $class eq "NOR2"} {
      set pins [dict create A1 [dict get $pins A] A2 CONST1 B1 [dict get $pins B] B2 CONST1 Y [dict get $pins Y]]
    }
  }

  # The spare and its tie nets are dont_touch until they are rewired
  set kept [$best isDoNotTouch]
  $best setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "spare [$best getName] has no pin $pin"
    }
    set old [$iterm getNet]
    set net [net_for $net_name $group]
    if {$net eq ""} {
      continue
    }
    if {$old ne "NULL"} {
      dict set touched [$old getName] $old
      set old_kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_kept
    }
    $iterm connect $net
  }
  $best setDoNotTouch $kept
  if {[string match flop_* $kind]} {
    lappend endpoints "[$best getName]/D"
  }
  puts $report [format "%s %s %s %.1f %.1f %.1f" $gate_name $kind [$best getName] {*}[location $best] $best_distance]
}
close $report

# A pin tied high takes the tie cell of its nearest spare group
proc nearest_group {inst} {
  global block
  lassign [location $inst] x0 y0
  set best ""
  set best_distance 1e9
  foreach tie [$block getInsts] {
    if {![regexp {^(spare_g\d+)_tiehi_0$} [$tie getName] -> group]} {
      continue
    }
    lassign [location $tie] x y
    set distance [expr {hypot($x - $x0, $y - $y0)}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}
foreach rewire $rewires {
  lassign $rewire inst_name pin net_name
  if {$net_name eq "CONST1" && $inst_name ne "PORT"} {
    set net [net_for $net_name [nearest_group [find_object Inst $inst_name]]]
  } else {
    set net [net_for $net_name ""]
  }
  if {$inst_name eq "PORT"} {
    set bterm [find_object BTerm $pin]
    dict set touched [[$bterm getNet] getName] [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    lappend rewired $pin
    continue
  }
  set inst [find_object Inst $inst_name]
  lappend rewired "[$inst getName]/$pin"
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
}
puts "flow: [dict size $touched] nets touched"

# Route the touched nets again, then save and extract. The database is
# written before extraction, which drops the router's patches.
proc route_and_save {nets} {
  global layout_dir tap_cell fill_cells decap_cell platform_dir
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt
  detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
  check_route_drc $layout_dir/eco_drc.rpt

  save_stage final
  set decaps [lmap vt {L R SL} {string cat ${decap_cell}_ASAP7_75t_$vt}]
  set physical [lmap name [concat $tap_cell $fill_cells $decaps] {[ord::get_db] findMaster $name}]
  write_verilog -remove_cells $physical $layout_dir/final.v
  foreach mode {func shift} {
    set_mode ${mode}_ss
    write_sdc $layout_dir/final_$mode.sdc
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $layout_dir/final.spef
  read_spef $layout_dir/final.spef
}

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
route_and_save $touched

# Hold repair from spare buffers
# A new flop whose input is under the hold margin in any scene gets the
# nearest free spare buffer in front of it, and the round is routed again.
# The margin can be raised for a test of the repair, to a figure in ps
# (ECO_HOLD_MARGIN) or to so many ps above the new flop inputs' worst slack
# (ECO_HOLD_MARGIN_ABOVE), which makes the repair act on any layout.
set hold_margin $eco_hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN_ABOVE)]} {
  set worst 1e9
  foreach pin $endpoints {
    set worst [expr {min($worst, [get_property [get_pins $pin] slack_min])}]
  }
  set hold_margin [expr {round(10.0 * ($worst + $::env(ECO_HOLD_MARGIN_ABOVE))) / 10.0}]
  puts [format "flow: hold margin %.1f ps, %s ps above the new flop inputs' worst" $hold_margin \
    $::env(ECO_HOLD_MARGIN_ABOVE)]
}
set hold_buffers {}
for {set round 1} {1} {incr round} {
  set short {}
  foreach pin $endpoints {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack < $hold_margin} {
      lappend short [list $pin $slack]
    }
  }
  if {[llength $short] == 0 || $round > $eco_rounds} {
    puts "flow: hold repair done after [expr {$round - 1}] rounds, [llength $short] new flop inputs under $hold_margin ps"
    break
  }
  puts "flow: hold round $round repairs [llength $short] new flop inputs under $hold_margin ps"
  global_route -start_incremental
  set round_nets [dict create]
  foreach entry $short {
    lassign $entry pin slack
    lassign [split $pin /] inst_name pin_name
    set sink [$block findInst $inst_name]
    set iterm [$sink findITerm $pin_name]
    set net [$iterm getNet]

    # Nearest free spare buffer
    set target [location $sink]
    set buffer ""
    set best_distance 1e9
    foreach inst [expr {[dict exists $free bufx2] ? [dict get $free bufx2] : {}}] {
      lassign [location $inst] x y
      set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
      if {$distance < $best_distance} {
        set buffer $inst
        set best_distance $distance
      }
    }
    if {$buffer eq ""} {
      error "no free spare buffer for the hold of $pin"
    }
    dict set free bufx2 [lsearch -all -inline -not -exact [dict get $free bufx2] $buffer]

    set new [odb::dbNet_create $block ${eco_name}_hold_net_[llength $hold_buffers]]
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $buffer setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $input connect $net
    [$buffer findITerm Y] connect $new
    $buffer setDoNotTouch 1
    $iterm disconnect
    $iterm connect $new
    foreach changed [list $net $new $tie] {
      dict set round_nets [$changed getName] $changed
      dict set touched [$changed getName] $changed
    }
    lappend hold_buffers [list $pin [$buffer getName] {*}[location $buffer] $best_distance $slack]
  }
  route_and_save $round_nets
}

# Setup repair from spare buffers
# A path under the setup margin that runs through a spare of the change gets
# a free spare buffer on that net, if one stands next to its driver. The
# buffer drives the net's far loads: all of them where a weak spare drives
# the net, and only the spares where an existing cell does, so that its old
# loads see their old wire again. Nets shorter than a group pitch are left.
# The margin can be raised for a test of the repair (ECO_SETUP_MARGIN, ps).
set changed_spares [dict create]
dict for {gate_name inst} $assigned {
  dict set changed_spares [$inst getName] 1
}
set setup_buffers {}
set buffered [dict create]
set setup_margin $eco_setup_margin
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
for {set round 1} {1} {incr round} {
  set nets_to_buffer [dict create]
  set short 0
  set change_pins {}
  dict for {name flag} $changed_spares {
    lappend change_pins {*}[get_pins -quiet $name/Y] {*}[get_pins -quiet $name/QN]
  }
  foreach scene $scene_names {
    foreach path [find_timing_paths -scenes $scene -path_delay max -through $change_pins \
                    -group_path_count $eco_setup_paths -endpoint_path_count 1 -slack_max $setup_margin] {
      incr short
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || ![dict exists $touched [$net getName]] || [dict exists $buffered [$net getName]] ||
            [string match ${eco_name}_setup_net_* [$net getName]] ||
            [string match ${eco_name}_hold_net_* [$net getName]]} {
          continue
        }
        dict set nets_to_buffer [$net getName] $net
      }
    }
  }
  if {[dict size $nets_to_buffer] == 0 || $round > $eco_rounds} {
    puts "flow: setup repair done after [expr {$round - 1}] rounds, $short paths under $setup_margin ps"
    break
  }
  global_route -start_incremental
  set round_nets [dict create]
  set round_start [llength $setup_buffers]
  dict for {name net} $nets_to_buffer {
    dict set buffered $name 1
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set source [$driver getInst]
    set weak [dict exists $changed_spares [$source getName]]
    set moved {}
    set reach 0.0
    lassign [location $source] x0 y0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {$weak || [dict exists $changed_spares [$inst getName]]} {
        lappend moved $iterm
        lassign [location $inst] x y
        set reach [expr {max($reach, hypot($x - $x0, $y - $y0))}]
      }
    }
    if {[llength $moved] == 0 || $reach < $eco_setup_reach} {
      continue
    }

    # Nearest free spare buffer to the driver, the stronger kind first
    set buffer ""
    foreach kind {bufx4 bufx2} {
      set best_distance 1e9
      foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
        lassign [location $inst] x y
        set distance [expr {hypot($x - $x0, $y - $y0)}]
        if {$distance < $best_distance} {
          set buffer $inst
          set best_distance $distance
          set buffer_kind $kind
        }
      }
      if {$buffer ne ""} {
        break
      }
    }
    if {$buffer eq "" || $best_distance > $eco_setup_near} {
      puts "flow: no free spare buffer near the driver of net $name"
      continue
    }
    dict set free $buffer_kind [lsearch -all -inline -not -exact [dict get $free $buffer_kind] $buffer]

    set new [odb::dbNet_create $block ${eco_name}_setup_net_[llength $setup_buffers]]
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $buffer setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $tie setDoNotTouch 1
    $input connect $net
    [$buffer findITerm Y] connect $new
    $buffer setDoNotTouch 1
    foreach iterm $moved {
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $new
      $inst setDoNotTouch $kept
    }
    foreach changed [list $net $new $tie] {
      dict set round_nets [$changed getName] $changed
      dict set touched [$changed getName] $changed
    }
    dict set changed_spares [$buffer getName] 1
    lappend setup_buffers [list $name [$buffer getName] {*}[location $buffer] $best_distance [llength $moved] $reach]
  }
  puts "flow: setup round $round puts [expr {[llength $setup_buffers] - $round_start}] spare buffers on\
[dict size $nets_to_buffer] nets of short paths"
  route_and_save $round_nets
}

# Slew repair from spare buffers
# A net with a pin over the flow's slew aim in any scene gets the nearest
# free spare buffer to its driver, the stronger kind first, which then
# drives the loads more than a group pitch away and the change's spares
# among them (all loads where a spare of a change drives the net). A spare
# hung on a weak driver's net needs the buffer even when it is near, as on
# release 3.2, where the change's inverter 15 um from a NOR4xp25 took its
# net to 307.5 ps. Release 1.2 was made without this repair, and
# its stage still runs without it. The aim can be lowered for a test of the
# repair (ECO_SLEW_AIM, ps).
set slew_buffers {}
set slew_spares 0
set slew_repair [expr {[info exists ::env(ECO_SLEW_REPAIR)] && $::env(ECO_SLEW_REPAIR)}]
set slew_aim $eco_slew_aim
if {[info exists ::env(ECO_SLEW_AIM)]} {
  set slew_aim $::env(ECO_SLEW_AIM)
}
proc slew_over_aim {} {
  global block slew_aim
  set nets [dict create]
  set worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
        if {$slew > $slew_aim} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [list $nets $worst]
}
if {$slew_repair} {
  set slew_buffered [dict create]
  for {set round 1} {1} {incr round} {
    lassign [slew_over_aim] over worst
    set left [dict size $over]
    foreach name [dict keys $over] {
      if {[dict exists $slew_buffered $name]} {
        dict unset over $name
      }
    }
    if {[dict size $over] == 0 || $round > $eco_slew_rounds} {
      puts "flow: slew repair done after [expr {$round - 1}] rounds, $left nets over $slew_aim ps left,\
worst [format %.1f $worst] ps"
      break
    }
    global_route -start_incremental
    set round_nets [dict create]
    set round_start [llength $slew_buffers]
    dict for {name net} $over {
      dict set slew_buffered $name 1
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq ""} {
        puts "flow: net $name over the slew aim has no cell driver"
        continue
      }
      set source [$driver getInst]
      set weak [string match spare_* [$source getName]]
      lassign [location $source] x0 y0
      set moved {}
      set reach 0.0
      foreach iterm $loads {
        lassign [location [$iterm getInst]] x y
        set distance [expr {hypot($x - $x0, $y - $y0)}]
        set change_load [string match spare_* [[$iterm getInst] getName]]
        if {$weak || $distance > $eco_setup_reach || $change_load} {
          lappend moved $iterm
          set reach [expr {max($reach, $distance)}]
        }
      }
      if {[llength $moved] == 0} {
        puts "flow: net $name over the slew aim has no far load"
        continue
      }
      set buffer ""
      foreach kind {bufx4 bufx2} {
        set best_distance 1e9
        foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
          lassign [location $inst] x y
          set distance [expr {hypot($x - $x0, $y - $y0)}]
          if {$distance < $best_distance} {
            set buffer $inst
            set best_distance $distance
            set buffer_kind $kind
          }
        }
        if {$buffer ne "" && $best_distance <= $eco_slew_near} {
          break
        }
      }
      # Where no buffer is near, two free two-input gates near the driver,
      # each with its inputs joined, make one
      set stages {}
      if {$buffer ne "" && $best_distance <= $eco_slew_near} {
        dict set free $buffer_kind [lsearch -all -inline -not -exact [dict get $free $buffer_kind] $buffer]
        set stages [list $buffer]
      } else {
        foreach kind {nor2x1 nand2x1} {
          set pair {}
          set ranked {}
          foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
            lassign [location $inst] x y
            lappend ranked [list [expr {hypot($x - $x0, $y - $y0)}] $inst]
          }
          foreach entry [lrange [lsort -real -index 0 $ranked] 0 1] {
            if {[lindex $entry 0] <= $eco_slew_near} {
              lappend pair [lindex $entry 1]
            }
          }
          if {[llength $pair] == 2} {
            foreach inst $pair {
              dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
            }
            set stages $pair
            set best_distance [lindex [lindex [lsort -real -index 0 $ranked] 1] 0]
            break
          }
        }
      }
      if {[llength $stages] == 0} {
        puts "flow: no free spare buffer near the driver of net $name"
        continue
      }

      set new [odb::dbNet_create $block ${eco_name}_slew_net_[llength $slew_buffers]]
      set source $net
      set ties {}
      foreach stage $stages {
        set output [expr {$stage eq [lindex $stages end] ? $new :
          [odb::dbNet_create $block ${eco_name}_slew_net_[llength $slew_buffers]_inverted]}]
        $stage setDoNotTouch 0
        foreach iterm [$stage getITerms] {
          if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
            $iterm connect $source
            lappend ties $tie
          }
        }
        [$stage findITerm Y] connect $output
        $stage setDoNotTouch 1
        if {$output ne $new} {
          dict set round_nets [$output getName] $output
          dict set touched [$output getName] $output
        }
        set source $output
      }
      set buffer [lindex $stages end]
      incr slew_spares [llength $stages]
      foreach iterm $moved {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $new
        $inst setDoNotTouch $kept
      }
      foreach changed [concat [list $net $new] $ties] {
        dict set round_nets [$changed getName] $changed
        dict set touched [$changed getName] $changed
      }
      lappend slew_buffers [list $name [join [lmap stage $stages {$stage getName}] +] {*}[location $buffer] \
        $best_distance [llength $moved] $reach]
    }
    puts "flow: slew round $round buffers [expr {[llength $slew_buffers] - $round_start}] of\
[dict size $over] nets over $slew_aim ps"
    route_and_save $round_nets
  }
}

set channel [open $layout_dir/eco_cells.txt a]
foreach entry $slew_buffers {
  puts $channel [format "slew %s BUF %s %.1f %.1f %.1f, %d loads up to %.1f um away" {*}$entry]
}
foreach entry $hold_buffers {
  puts $channel [format "hold %s BUF %s %.1f %.1f %.1f, hold slack %.1f ps before" {*}$entry]
}
foreach entry $setup_buffers {
  puts $channel [format "setup %s BUF %s %.1f %.1f %.1f, %d loads up to %.1f um away" {*}$entry]
}
close $channel

set channel [open $layout_dir/eco_nets.txt w]
puts $channel "# nets routed again by the change"
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

set after [scene_slacks after $layout_dir/final.spef]

set channel [open $layout_dir/eco_slack.txt w]
puts $channel "# scene, setup and hold slack in ps before and after the change, on the flow's extraction"
foreach old $before new $after {
  puts $channel [format "%-8s setup %7.1f %7.1f hold %7.1f %7.1f" [lindex $old 0] [lindex $old 1] [lindex $new 1] \
    [lindex $old 2] [lindex $new 2]]
}
puts $channel "# worst paths through the rewired pins before the change"
puts -nonewline $channel $paths_before
puts $channel "# worst paths to the new flops and through the rewired pins after the change"
puts -nonewline $channel [changed_paths $scene_names $endpoints $rewired]
close $channel
if {$slew_repair} {
  puts "flow: [expr {[llength $gates] + [llength $hold_buffers] + [llength $setup_buffers] + $slew_spares}]\
spares reconnected ([llength $hold_buffers] for hold, [llength $setup_buffers] for setup, $slew_spares\
for slew), [dict size $touched] nets routed again"
} else {
  puts "flow: [expr {[llength $gates] + [llength $hold_buffers] + [llength $setup_buffers]}] spares reconnected\
([llength $hold_buffers] for hold, [llength $setup_buffers] for setup),\
[dict size $touched] nets routed again"
}
