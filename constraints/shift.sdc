# csidma, scan shift mode
# Times in ps and loads in fF, the units of the ASAP7 Liberty

# Clocks
# The tester shifts every chain at 100 MHz. core_clk and rx_clk come from
# the same tester clock and are timed as related, apart from the FIFO and
# reset crossings below, which keep their functional bounds.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 100 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Mode
# Shift: every scan flop takes scan_in, every clock gate is open, and the
# test mux feeds core_clk to the control domain, which has no ctl_clk here.
# Test mode also takes each reset straight from its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set outside [at_mean_arrival core_clk]

# Ports
# The tester drives and samples every port on its own clock, with 40% of
# the shift period on each side.
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Receive FIFO crossings
# The crossings keep their functional bounds, one core period from launch
# to capture, with no hold check, as the logic they time is the same.
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_cells {*u_rx_fifo.g_wr_sync*.u_sync.stage[0]*}]
set_false_path -hold -from [get_cells {*u_rx_fifo.wr_gray*}] -to [get_cells {*u_rx_fifo.g_wr_sync*.u_sync.stage[0]*}]
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_cells {*u_rx_fifo.g_rd_sync*.u_sync.stage[0]*}]
set_false_path -hold -from [get_cells {*u_rx_fifo.rd_gray*}] -to [get_cells {*u_rx_fifo.g_rd_sync*.u_sync.stage[0]*}]

# The core side reads the FIFO entries only once the synchronized write
# pointer shows them, two core cycles after they were written. The bound
# ends at the core registers, because an rx chain may end on an entry, and
# its path to scan_out is an ordinary shift path against the tester.
set fifo_readers [all_registers -clock core_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_cells {*u_rx_fifo.g_entry*.entry*}] -to $fifo_readers
set_false_path -hold -from [get_cells {*u_rx_fifo.g_entry*.entry*}] -to $fifo_readers

# Reset crossings
# The core reset is passed to the receive side of the FIFOs through a
# two-flop synchronizer. In test mode the receive reset comes straight from
# its port, so no receive register reaches the core side's synchronizer.
# The core reset's bound ends at the first stage's D pin, because a receive
# chain may begin on that flop, and its scan input is a shift path.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_pins {*u_core_reset_rx.stage[0]*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*u_core_reset_rx.stage[0]*/D}]
