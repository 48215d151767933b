# Chip clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Every AXI4-Lite pin and irq over two core_clk cycles, as the integration
# notes of release 1.3 had it
set axil_pins [get_pins {u_csidma/axil_* u_csidma/irq}]
set_multicycle_path 2 -setup -through $axil_pins
set_multicycle_path 1 -hold -through $axil_pins
