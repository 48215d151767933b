# csidma, functional mode
# Times in ps and loads in fF, the units of the ASAP7 Liberty

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctl_clk
# The divided clock is created on the test mux output, after the divider
# register, since the tree builder crashes on a generated clock at the
# divider's own output. core_clk and ctl_clk are timed as related clocks.
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins {*u_divider.u_test_mux/Y}]
set_clock_uncertainty -setup 60 [get_clocks ctl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctl_clk]

# rx_clk
create_clock -name rx_clk -period 3200 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Mode
# Test mode is off in operation, so the control domain runs on the divider
# and every reset comes through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# Functional ports
set receive_inputs [get_ports {csi*}]
set fabric_inputs [get_ports {fab_rx_* fab_tx_*_credit*}]
set fabric_outputs [get_ports {fab_up fab_tx_valid fab_tx_sop fab_tx_eop fab_tx_data*}]
set control_inputs [get_ports {axil_awaddr* axil_araddr* axil_awvalid axil_wvalid axil_bready axil_arvalid axil_rready axil_wdata* axil_wstrb*}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid axil_bresp* axil_rresp* axil_rdata* irq}]

# Loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only. Their arcs take what the kit's
# own cells lose at SS (1.45) or gain at FF (0.75), and at least 10% the
# other way at the same corner. Their setup checks grow with the late
# factor and their hold checks by 10% at every corner.
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set corner_role $::env(SIGNOFF_ROLE)
}
set macro_derate {1.10 0.90}
if {$corner_role eq "slow"} {
  set macro_derate {1.45 0.90}
} elseif {$corner_role eq "fast"} {
  set macro_derate {1.10 0.75}
}
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set_timing_derate -late [lindex $macro_derate 0] -cell_delay $macros
set_timing_derate -late [lindex $macro_derate 0] -cell_check $macros
set_timing_derate -early [lindex $macro_derate 1] -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros

# Port budgets, from the mean register clock arrival
source /opt/signoff/sdc.tcl

# Receive ports
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 1600 $receive_inputs
set_input_delay {*}$outside -min 0 $receive_inputs

# Fabric port
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 450 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Control clock phase
set_output_delay {*}$outside -max 800 [get_ports ctl_phase]
set_output_delay {*}$outside -min 0 [get_ports ctl_phase]

# AXI4-Lite and interrupt
set outside [at_mean_arrival ctl_clk]
set_input_delay {*}$outside -max 800 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 800 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# Reset ports
# Both resets are asserted asynchronously. Each is bounded from its pin to
# its synchronizer's first stage, the only register it reaches with
# test_mode = 0, and hold has no meaning on an asynchronous pin. The zero input delay only
# gives the bound a start; the maximum delay sets the time.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Scan ports
# A chain shifts only in the shift mode, and a chain may sit in any of the
# three domains, so here scan_in and scan_en are bounded like asynchronous
# pins and scan_out likewise. scan_en stays free so that the shift paths
# get their hold repair in this mode.
set_input_delay 0 -clock core_clk [get_ports {scan_in* scan_en}]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in* scan_en}]
set_false_path -hold -from [get_ports {scan_in* scan_en}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out*}]
set_false_path -hold -to [get_ports {scan_out*}]

# Receive FIFO crossings
# rx_clk is asynchronous to core_clk. Each crossing keeps a bound of one
# core period from launch to capture, so the Gray pointer bits stay within
# one destination cycle of each other and an entry is stable before its
# pointer is seen. Hold across the crossing has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_cells {*u_rx_fifo.g_wr_sync*.u_sync.stage[0]*}]
set_false_path -hold -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_cells {*u_rx_fifo.g_wr_sync*.u_sync.stage[0]*}]
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_cells {*u_rx_fifo.g_rd_sync*.u_sync.stage[0]*}]
set_false_path -hold -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_cells {*u_rx_fifo.g_rd_sync*.u_sync.stage[0]*}]

# The core side reads the FIFO entries only once the synchronized write
# pointer shows them, two core cycles after they were written.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.g_entry*.entry*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*u_rx_fifo.g_entry*.entry*}] -to [get_clocks core_clk]

# Reset crossings
# Each domain's reset is passed to the far side of the FIFOs through a
# two-flop synchronizer.
# The core reset's bound ends at the first stage's D pin, because a receive
# chain may begin on that flop, and its scan input is a shift path.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rx_clk] -to [get_cells {*u_rx_reset_core.stage[0]*}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells {*u_rx_reset_core.stage[0]*}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_pins {*u_core_reset_rx.stage[0]*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*u_core_reset_rx.stage[0]*/D}]
