# Chip clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# csidma AXI4-Lite pins that act on the marked edges only
set marked_pins [get_pins {u_csidma/axil_awaddr* u_csidma/axil_awvalid u_csidma/axil_wdata* u_csidma/axil_wstrb*
  u_csidma/axil_wvalid u_csidma/axil_bready u_csidma/axil_araddr* u_csidma/axil_arvalid u_csidma/axil_rready
  u_csidma/axil_rdata*}]
set_multicycle_path 2 -setup -through $marked_pins
set_multicycle_path 1 -hold -through $marked_pins
