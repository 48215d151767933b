# Layout settings, by stage

set design_top $::env(DESIGN_TOP)
set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {glob $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_*.lef}]
set macro_names $::env(MACROS)
set macro_lefs [lmap name $macro_names {string cat $platform_dir/lef/$name.lef}]
set macro_libs [lmap name $macro_names {string cat $platform_dir/lib/NLDM/$name.lib}]

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set start_utilization 0.54
# Outline width over height, long east to west
set outline_aspect 1.6
set core_margin 2.0
# Outline fixed at RTL freeze: 54% of the frozen netlist's 12,445.3 um2 of
# cells and macros, at 1.6:1 with the core 2 um inside the die, on the site
# grid (3,577 sites by 442 rows)
set core_width 193.158
set core_height 119.340

# Macros
set macro_keepout 2.0
# Gap between the pin faces of two neighbouring buffer columns, for the
# lane selects of both lanes
set wcb_channel 12.0
# Strip along the east edge for the fabric-port registers
set fabric_strip 12.0

# Pins
set north_layers {M5 M7}
set east_layers {M4 M6}
set south_layers {M5 M7}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
# The sign-off rule is 30 um from any cell to a tap along its row
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 8.0

# Routing
# M1 holds the rails and the cells' own pins
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set route_adjustment 0.25
# M6 is the only horizontal layer over the buffer macros, where the write
# data crosses to the pin channels. It has no pins there to keep tracks for,
# so the router keeps back less of it.
set crossing_layer M6
set crossing_adjustment 0.10

# Placement
set place_density 0.62
# One buffer in front of each macro pin on a net shared by several macros
set macro_branch_buffer BUFx2_ASAP7_75t_L
# Slew repair keeps 10% of each limit in hand, so that the extracted wires
# of the later stages stay under the limit
set slew_margin 10

# Spare cells
# Groups on a grid of 7 by 5 over the core, 27.6 by 23.9 um, put every
# cell within 18.2 um of a grid point. Groups are placed for 20 um so that
# legalizing and the groups' own spread keep each cell within 25 um.
set spare_columns 7
set spare_rows 5
set spare_reach 25.0
set spare_reach_aim 20.0
set spare_gates {INVx2_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4 AOI22x1_ASAP7_75t_R 2}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_flops {core_clk 1 ctl_clk 1 rx_clk 3}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_fanout 8
# Twice the gates where 30% of the cells within 15 um belong to these units
set spare_busy_units {u_egress u_desc_engine u_addr_gen u_csr_regs u_csr_counters}
set spare_unit_radius 15.0
set spare_busy_share 0.3
# Spare flops for each clock domain with 15% of the flops within reach
set spare_domain_share 0.15
# Receive groups, with 10 or more receive front-end cells within 15 um, get
# three times the logic gates and twice the buffers and flops, and groups
# with such cells within reach twice both. Releases 1.2 and 1.3 together
# took 1 core and 12 receive flops, and 186 gates from the groups with
# receive cells within reach, so the build must hold at least twice as many.
set spare_gates_receive {INVx2_ASAP7_75t_R 9 BUFx2_ASAP7_75t_R 4 BUFx4_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 12
  NOR2x1_ASAP7_75t_R 12 AOI22x1_ASAP7_75t_R 6}
set spare_receive_units {g_port*}
set spare_receive_cells 10
set spare_flops_min {core_clk 2 ctl_clk 0 rx_clk 24}
set spare_receive_gates_min 372

# Clock tree
# Clock buffers may be SLVT; the platform's clock wire value is far above M5's
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer M5
# Skew cap 80 ps, less a reserve for routing
set cts_max_skew 50
set divider_master DFFHQNx3_ASAP7_75t_L
set divider_inverter_master INVx4_ASAP7_75t_SL
set core_delay_master BUFx4_ASAP7_75t_SL
# With two cells, port_enable's AXI outputs, which have one core cycle less
# the 0.8 ns budget, missed setup by 14 ps after routing. With one they meet.
set core_delay_cells 1
# Buffers of the core tree that port_enable's register skips, about 15 ps
# each at SS. With none, its AXI outputs missed setup by 12.5 ps at SS in
# the first build of release 2.0. With two, its clock pin came 56 ps ahead
# of the mean of the port registers, over the port skew limit of 50 ps.
set port_enable_lift 1
# Sign-off read 2 ps less hold than the flow on the scan hops at FF (7.5
# against 9.5 ps in a trial), so the tree and global route stages repair
# hold to 13 ps
set hold_margin 13

# Engineering changes
set eco_rounds 3
set eco_place_passes 3
set eco_anneal_moves 1200000
# Spares go nearer to pins with less setup slack than this, in ps
set eco_place_slack 300
set eco_place_weight 20
set eco_hold_margin 5
set eco_setup_margin 10
set eco_setup_paths 200
# About the pitch of the spare groups, in um
set eco_setup_reach 15
set eco_setup_near 8
# 10% under sign-off's slew limit of 0.32 ns, in ps
set eco_slew_aim 290
set eco_slew_near 40
set eco_slew_rounds 4

# Decap
# Two DECAPx2 for each clock-tree cell and each cell on a buffer macro's
# read data, within 3 um of it, and none within 2 um of a spare group
set decap_cell DECAPx2
set decap_per_cell 2
set decap_reach 3.0
set decap_read_macro fakeregfile_128x64
set spare_decap_clearance 2.0

# Fill
# Each Vt needs fillers of its own implant beside it. Decaps are left out
# because their first metal, placed after routing, touches the wires.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Scan
set scan_chains 40
set scan_chain_max 600
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Registers left out of scan: the clock divider feeds the control clock
set scan_exclude {*u_divider.divided*}
set scan_band 10.0
