# Floorplan: outline, pins, macros, keep-outs and taps

source flow/load.tcl
load_design netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is fixed in the settings. The synthesized area is printed to show
# how far the netlist has moved from the 54% that sized it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

puts [format "flow: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "flow: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, outline %.3f:1" \
  $core_width $core_height $rows $sites $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "flow: starting utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macros, found by master and placed from the data flow
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# A macro's M4 pins are 24 nm squares, 24 nm from its own wide M4 supply
# straps. Where an M5 track crosses the pin column, the router drops a via
# into the pins, and the via's M4 end breaks spacing to those straps. Each
# macro is therefore moved west, by less than one M5 pitch, until its pin
# column lies midway between two M5 tracks, and the router reaches every
# pin along M4 from the channel.
proc pin_column_offset {master orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$orientation eq "MY"} {
          set centre [expr {[$master getWidth] - $centre}]
        }
        return [expr {$centre / $dbu}]
      }
    }
  }
  error "macro [$master getName] has no signal pin"
}

proc put_macro {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridX] track_origin next_track
  set track_step [expr {$next_track - $track_origin}]
  set column [expr {round(($x + [pin_column_offset [$inst getMaster] $orientation]) * $dbu)}]
  set target [expr {$track_origin + $track_step / 2}]
  set shift [expr {($column - $target) % $track_step}]
  set x [expr {(round($x * $dbu) - $shift) / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  puts [format "flow: macro %-44s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Write-combining buffer at the east end, before the fabric-port strip.
# Lane l is column l from the west. Columns 0 and 2 are mirrored, so each
# pair of columns turns its pin faces towards one shared channel.
set wcb_macros [dict get $macros fakeregfile_128x64]
if {[llength $wcb_macros] != 8} {
  error "expected 8 buffer macros, found [llength $wcb_macros]"
}
lassign [macro_size [lindex $wcb_macros 0]] wcb_width wcb_height
set wcb_east [expr {$core_x1 - $fabric_strip}]
set column_x(3) [expr {$wcb_east - $macro_keepout - $wcb_width}]
set column_x(2) [expr {$column_x(3) - $wcb_channel - $wcb_width}]
set column_x(1) [expr {$column_x(2) - 2.0 * $macro_keepout - $wcb_width}]
set column_x(0) [expr {$column_x(1) - $wcb_channel - $wcb_width}]
set wcb_west [expr {$column_x(0) - $macro_keepout}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set bank_y(0) [expr {$middle_y + $macro_keepout}]
set bank_y(1) [expr {$middle_y - $macro_keepout - $wcb_height}]
foreach inst $wcb_macros {
  if {![regexp {g_lane\\?\[([0-3])\\?\]\.u_bank([01])\.} [$inst getName] -> lane bank]} {
    error "buffer macro [$inst getName] names no lane and bank"
  }
  set orientation [expr {$lane % 2 == 0 ? "MY" : "R0"}]
  put_macro $inst $column_x($lane) $bank_y($bank) $orientation
}

# Context RAMs stacked beside the address generator, backs to the buffer
set ctx_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict get $macros fakeregfile_32x46]]
if {[llength $ctx_macros] != 2} {
  error "expected 2 context macros, found [llength $ctx_macros]"
}
lassign [macro_size [lindex $ctx_macros 0]] ctx_width ctx_height
set ctx_x [expr {$wcb_west - $macro_keepout - $ctx_width}]
put_macro [lindex $ctx_macros 0] $ctx_x [expr {$middle_y + $macro_keepout}] R0
put_macro [lindex $ctx_macros 1] $ctx_x [expr {$middle_y - $macro_keepout - $ctx_height}] R0

# Descriptor RAMs at the south edge, west of bank 1, pin faces sharing a channel
set desc_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [dict get $macros fakeram7_128x64]]
if {[llength $desc_macros] != 2} {
  error "expected 2 descriptor macros, found [llength $desc_macros]"
}
lassign [macro_size [lindex $desc_macros 0]] desc_width desc_height
set desc_y [expr {$core_y0 + $macro_keepout}]
set desc_east_x [expr {$wcb_west - $macro_keepout - $desc_width}]
set desc_west_x [expr {$desc_east_x - $wcb_channel - $desc_width}]
put_macro [lindex $desc_macros 0] $desc_east_x $desc_y R0
put_macro [lindex $desc_macros 1] $desc_west_x $desc_y MY

if {[dict size $macros] != 3} {
  error "unexpected macro masters: [dict keys $macros]"
}

check_macros

# Pins
# Each edge takes its ports in order, spread evenly over a stretch of it,
# on two layers in turn.
proc spread_pins {names edge from to layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

proc bus {name width {descending 0}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {$descending} {
    return [lreverse $bits]
  }
  return $bits
}

# A receive port's pins as the netlist has them: its data bits in order,
# then its valid and the port's other single-bit pins beside it
proc receive_pins {port} {
  global block
  set data {}
  set others {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^csi(\d+)_data\[(\d+)\]$} $name -> which bit] && $which == $port} {
      lappend data [list $bit $name]
    } elseif {[string match csi${port}_* $name] && ![string match *_data* $name]} {
      lappend others $name
    }
  }
  if {[llength $data] == 0 || "csi${port}_valid" ni $others} {
    error "receive port $port has no data or valid pins"
  }
  set pins [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]
  lappend pins csi${port}_valid
  lappend pins {*}[lsort [lsearch -all -inline -exact -not $others csi${port}_valid]]
  return $pins
}

# North: ports 0 to 3 west to east over the receive front ends, with the
# receive clock and reset at the centre
set north {}
foreach port {0 1} {
  lappend north {*}[receive_pins $port]
}
lappend north rx_clk rx_rst_n
foreach port {2 3} {
  lappend north {*}[receive_pins $port]
}
spread_pins $north north [expr {$core_x0 + 2.0}] [expr {$wcb_west - 2.0}] $north_layers

# East, north to south: egress, credit returns, link state, completions
set east [list fab_tx_valid fab_tx_sop fab_tx_eop {*}[bus fab_tx_data 256] \
  fab_tx_ph_credit {*}[bus fab_tx_pd_credit 5] fab_tx_nph_credit fab_up \
  fab_rx_valid fab_rx_sop fab_rx_eop {*}[bus fab_rx_data 128]]
spread_pins [lreverse $east] east [expr {$core_y0 + 0.5}] [expr {$core_y1 - 0.5}] $east_layers

# South: the core clock and reset at the southwest corner, the control
# port under the registers, then test
spread_pins {core_clk core_rst_n} south 0.5 [expr {$core_x0 + 1.0}] $south_layers
set south [list {*}[bus axil_awaddr 12] axil_awvalid axil_awready \
  {*}[bus axil_wdata 32] {*}[bus axil_wstrb 4] axil_wvalid axil_wready \
  {*}[bus axil_bresp 2] axil_bvalid axil_bready \
  {*}[bus axil_araddr 12] axil_arvalid axil_arready \
  {*}[bus axil_rdata 32] {*}[bus axil_rresp 2] axil_rvalid axil_rready irq ctl_phase]
set control_end [expr {$core_x0 + 0.3 * ($core_x1 - $core_x0)}]
spread_pins $south south [expr {$core_x0 + 2.0}] $control_end $south_layers
set test [list scan_en test_mode]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $test south [expr {$control_end + 4.0}] [expr {$core_x1 - 4.0}] $south_layers

# Every port must have a pin by now
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# Taps, with rows cut back to the macro keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

save_stage floorplan
