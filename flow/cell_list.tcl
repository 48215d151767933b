#!/usr/bin/env tclsh
# Approved cell list, derived from the installed ASAP7 Liberty
#
#   tclsh flow/cell_list.tcl [OUTDIR]        writes approved.txt, dont_use.txt, physical.txt
#                                            and the Liberty lists by corner (default build/cells)
#   tclsh flow/cell_list.tcl -check FILE [LISTDIR]
#                                            fails on any banned cell in a list or netlist, and
#                                            on any cell missing from LISTDIR's approved lists

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Vt flavours
# Every flavour of the kit is approved. The flow maps to LVT, RVT and SLVT
# only, so the SRAM flavour's libraries are not read.
set vt_of_suffix {L LVT R RVT SL SLVT SRAM SRAM}
set approved_vts {LVT RVT SLVT SRAM}
set flow_vts {LVT RVT SLVT}

# Flops that synthesis must never pick because the scan swap has no twin
# for them: Q-output flops (the flow's default map lands on DFFHQx4),
# asynchronous set and reset, and the kit's multi-bit flops.
set no_scan_twin {DFFHQx4 DFFLQx4 DFFASRHQNx1 DFFHQNV2Xx* DFFHQNV4Xx* DFFHQNH2V2Xx*}

proc base_name {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} base
  return $base
}

proc vt_of {cell} {
  global vt_of_suffix
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $cell -> suffix]} {
    return ""
  }
  if {![dict exists $vt_of_suffix $suffix]} {
    return ""
  }
  return [dict get $vt_of_suffix $suffix]
}

# Reason a cell is banned, or "" when it is approved. kind is comb or seq.
proc ban_reason {cell kind} {
  global approved_vts no_scan_twin
  set base [base_name $cell]
  set vt [vt_of $cell]
  if {$vt ni $approved_vts} {
    return "not a cell of the kit's Vt flavours"
  }
  if {[string match *xp33 $base]} {
    return "xp33 drive"
  }
  # Each digit of the name is one input group
  if {[regexp {^(AOI|OAI|AO|OA)([0-9]+)x} $base -> family digits]} {
    if {[string length $digits] >= 3} {
      return "$family$digits has three or more input groups"
    }
  }
  if {[regexp {^(A2O1A1|O2A1O1)} $base]} {
    return "nested AO/OA gate"
  }
  if {$vt eq "SLVT" && $kind eq "seq"} {
    return "SLVT flop, latch or clock gate"
  }
  foreach pattern $no_scan_twin {
    if {[string match $pattern $base]} {
      return "flop without a scan twin"
    }
  }
  return ""
}

# Cells of one Liberty file: name -> comb or seq
proc liberty_cells {path} {
  set channel [open $path r]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set cells [dict create]
  set current ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set current $name
      dict set cells $current comb
    } elseif {$current ne "" &&
              [regexp {^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell} $line]} {
      dict set cells $current seq
    }
  }
  close $channel
  return $cells
}

proc read_names {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set names {}
  if {[regexp {\mmodule\M} $text]} {
    # Netlist: every instantiated kit cell
    foreach {match name} [regexp -all -inline {\m([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(} $text] {
      lappend names $name
    }
  } else {
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        lappend names [lindex $line 0]
      }
    }
  }
  return [lsort -unique $names]
}

# Check mode
if {[lindex $argv 0] eq "-check"} {
  set path [lindex $argv 1]
  if {$path eq "" || ![file readable $path]} {
    puts stderr "cell_list: cannot read '$path'"
    exit 2
  }
  set names [read_names $path]
  if {[llength $names] == 0} {
    puts stderr "cell_list: no cells found in $path"
    exit 2
  }
  set listed {}
  set list_dir [lindex $argv 2]
  if {$list_dir ne ""} {
    foreach list {approved physical} {
      if {![file readable $list_dir/$list.txt]} {
        puts stderr "cell_list: cannot read $list_dir/$list.txt"
        exit 2
      }
      lappend listed {*}[read_names $list_dir/$list.txt]
    }
  }
  set failed 0
  foreach name $names {
    # Sequential cells are named for what they are, so a list alone is enough
    set kind comb
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [base_name $name]]} {
      set kind seq
    }
    set physical [regexp {^(TAPCELL|FILLER|DECAP)} [base_name $name]]
    if {$physical && [vt_of $name] in $approved_vts} {
      continue
    }
    set reason [ban_reason $name $kind]
    if {$reason eq "" && $list_dir ne "" && $name ni $listed} {
      set reason "not on the approved list"
    }
    if {$reason ne ""} {
      puts "BANNED $name: $reason"
      incr failed
    }
  }
  puts "cell_list: [llength $names] cells checked, $failed banned"
  exit [expr {$failed > 0}]
}

set out_dir build/cells
if {[llength $argv] > 0} {
  set out_dir [lindex $argv 0]
}
file mkdir $out_dir

# Every standard-cell Liberty file at SS; the other corners hold the same cells
set lib_files [lsort [glob -nocomplain -directory $lib_dir asap7sc7p5t_*_SS_*.lib asap7sc7p5t_*_SS_*.lib.gz]]
if {[llength $lib_files] == 0} {
  puts stderr "cell_list: no Liberty files under $lib_dir"
  exit 1
}

set kind_of [dict create]
set files_of_cell [dict create]
foreach path $lib_files {
  dict for {cell kind} [liberty_cells $path] {
    if {[dict exists $kind_of $cell] && [dict get $kind_of $cell] eq "seq"} {
      set kind seq
    }
    dict set kind_of $cell $kind
    dict lappend files_of_cell $cell [file tail $path]
  }
}

set approved {}
set dont_use {}
foreach cell [lsort [dict keys $kind_of]] {
  set reason [ban_reason $cell [dict get $kind_of $cell]]
  if {$reason eq ""} {
    lappend approved $cell
  } else {
    lappend dont_use [list $cell $reason]
  }
}

# Physical cells (taps, fillers, decaps) have no Liberty; take them from the cell LEF
set physical {}
foreach suffix {L R SL SRAM} {
  set lef [glob -nocomplain $platform/lef/asap7sc7p5t_28_${suffix}_1x_*.lef]
  if {[llength $lef] != 1} {
    puts stderr "cell_list: no single cell LEF for suffix $suffix"
    exit 1
  }
  set channel [open [lindex $lef 0] r]
  set macro ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      continue
    }
    if {[regexp {^\s*CLASS\s+CORE\s+(WELLTAP|SPACER)} $line] && ![dict exists $kind_of $macro]} {
      lappend physical $macro
    }
  }
  close $channel
}

# Liberty files by corner, first Vt first, so flops and clock buffers come from LVT
set corner_libs [dict create]
foreach corner {SS TT FF} {
  set files {}
  foreach vt $flow_vts {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      if {$vt eq "SLVT" && $family eq "SEQ"} {
        continue
      }
      set found [lsort [glob -nocomplain -directory $lib_dir \
        asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        puts stderr "cell_list: no $family $vt $corner library"
        exit 1
      }
      # Of two releases of one library the oldest matches the rest of the set
      lappend files [lindex $found 0]
    }
  }
  dict set corner_libs $corner $files
}

# Write the lists
proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

set header "# Generated by flow/cell_list.tcl from the installed ASAP7 Liberty; do not edit"
write_lines $out_dir/approved.txt [concat [list $header] $approved]
set lines [list $header]
foreach entry $dont_use {
  lappend lines [format "%-32s # %s" {*}$entry]
}
write_lines $out_dir/dont_use.txt $lines
write_lines $out_dir/physical.txt [concat [list $header] [lsort -unique $physical]]
foreach corner {SS TT FF} {
  write_lines $out_dir/libs_[string tolower $corner].txt [dict get $corner_libs $corner]
}

# The list just written must pass its own check
foreach cell $approved {
  if {[ban_reason $cell [dict get $kind_of $cell]] ne ""} {
    puts stderr "cell_list: internal error, $cell approved and banned"
    exit 1
  }
}

puts "cell_list: [llength $lib_files] Liberty files, [dict size $kind_of] cells,\
[llength $approved] approved, [llength $dont_use] not to be used,\
[llength [lsort -unique $physical]] physical"
