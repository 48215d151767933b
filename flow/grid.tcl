# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 mesh

source flow/load.tcl
load_design floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 runs across the macros and meets their M4 supply pins. M7 only joins
# M6 to the mesh, so its straps are sparse and leave most of it to signals.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants wider cut spacing on V6 and V8 than the default via
# arrays give, so those arrays get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_keepout
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supplies

save_stage grid
