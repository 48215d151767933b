# Descriptor engine alone, for unit synthesis
# Times in ps and loads in fF. Budgets at the unit's edges stand for the
# neighbouring units, and the fabric port keeps the specification's 450 ps.

# core_clk
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Registers, from control-domain flops one core cycle away
set_input_delay -clock core_clk 300 [get_ports cfg_*]
set_output_delay -clock core_clk 300 [get_ports {de_idle* st_fetch_error* ev_bad_completion}]

# Egress. Its ready is its holding register, inverted, and it registers the
# request fields at once.
set_input_delay -clock core_clk 200 [get_ports rdreq_ready]
set_output_delay -clock core_clk 750 [get_ports {rdreq_valid rdreq_addr* rdreq_count* rdreq_tag*}]

# Address generator. The take request comes from its state register, and
# take_ready steers its next state.
set_input_delay -clock core_clk 200 [get_ports {take_valid take_stream*}]
set_output_delay -clock core_clk 400 [get_ports take_ready]
set_output_delay -clock core_clk 300 [get_ports {de_avail* de_desc_*}]

# Fabric port
set_input_delay -clock core_clk 450 [get_ports fab_rx_*]

# Reset and scan enable
set_input_delay -clock core_clk 200 [get_ports {reset test_en}]
