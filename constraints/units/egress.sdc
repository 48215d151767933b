# Egress alone, for unit synthesis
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

# Buffer, beside egress. The ready flags come through gates after the
# buffer's registers, and the read select drives the macro pins.
set_input_delay -clock core_clk 250 [get_ports ck_ready*]
set_input_delay -clock core_clk 150 [get_ports {ck_bytes* ck_status* rd_data*}]
set_output_delay -clock core_clk 300 [get_ports {rd_valid rd_entry* rd_beat* ck_free_*}]

# Address generator. The chunk address comes back through its table
# select, so the address arrives late in the cycle that sends the entry.
set_output_delay -clock core_clk 200 [get_ports ck_addr_sel*]
set_input_delay -clock core_clk 550 [get_ports {ck_addr[*]}]

# Descriptor engine
set_input_delay -clock core_clk 250 [get_ports {rdreq_valid rdreq_addr* rdreq_count* rdreq_tag*}]
set_output_delay -clock core_clk 300 [get_ports rdreq_ready]

# Fabric port
set_input_delay -clock core_clk 450 [get_ports fab_tx_*_credit*]
set_output_delay -clock core_clk 450 [get_ports {fab_up fab_tx_valid fab_tx_sop fab_tx_eop fab_tx_data*}]

# Reset and scan enable
set_input_delay -clock core_clk 200 [get_ports {reset test_en}]
