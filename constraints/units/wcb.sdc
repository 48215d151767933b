# Write-combining buffer alone, for unit synthesis
# Times in ps and loads in fF. Budgets at the unit's edges stand for the
# neighbouring units: a launching register and a wire of about 100 um before
# each input, and the logic behind each output.

# core_clk
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Derates, with the macros' typical view taken at SS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set_timing_derate -late 1.45 -cell_delay $macros
set_timing_derate -late 1.45 -cell_check $macros

set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Packers
set_input_delay -clock core_clk 250 [get_ports {pk_valid* pk_kind* pk_stream* pk_data* pk_bytes* pk_first* pk_last* pk_line_bytes* pk_frame* pk_flags*}]
set_output_delay -clock core_clk 500 [get_ports pk_ready*]

# Address generator
set_input_delay -clock core_clk 250 [get_ports {ag_req_ready ag_rsp_* ag_addr_ok* stop_close*}]
set_output_delay -clock core_clk 300 [get_ports {ag_req_valid ag_req_kind* ag_req_stream* ag_req_slot ag_req_frame* ag_req_bytes* ag_req_flags*}]

# Egress, beside the banks
set_input_delay -clock core_clk 100 [get_ports {rd_valid rd_entry* rd_beat* ck_free_*}]
set_output_delay -clock core_clk 200 [get_ports {ck_ready* rd_data*}]
set_output_delay -clock core_clk 500 [get_ports {ck_bytes* ck_status*}]

# Registers
set_output_delay -clock core_clk 300 [get_ports wcb_busy*]

# Reset and scan enable
set_input_delay -clock core_clk 200 [get_ports {reset test_en}]
