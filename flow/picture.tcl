# Layout picture from a stage's DEF, drawn by OpenROAD
# PICTURE_DEF, PICTURE_PNG and, optionally, PICTURE_WIDTH and PICTURE_LAYERS
# come from the environment.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Every routing layer, or only those named
set options {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] in $::env(PICTURE_LAYERS)}]]
    }
  }
}
save_image -width $width {*}$options $::env(PICTURE_PNG)
