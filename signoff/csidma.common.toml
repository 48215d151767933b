# Sign-off settings of csidma that the release and its metal-only changes share

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clock, reset and test pins in the functional mode, which the
# specification leaves open: the functional ports' driver and load. The
# reset and scan pins are bounded by maximum delays in the constraints.
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Ports in shift, which the specification leaves to the tester: 40% of
# the 10 ns shift period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SRAM macros: the kit's abstracts and typical views, our own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/macros/fakeregfile_32x46.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its pin, past the synchronizers"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_in"]
reason = "scan_en is held through each capture and scan_in only shifts; neither changes in operation"

[[crossing]]
scheme = "synchroniser"
from = ["*u_rx_fifo.wr_gray", "*u_rx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["*u_rx_fifo.g_entry*.entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.core_reset_hold", "u_clocking.u_rx_reset_sync.stage"]
reason = "each domain's reset, passed to the far side of the receive FIFOs"

# Ports that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_bresp[1]", "axil_rresp[0]", "axil_rresp[1]"]
reason = "every AXI4-Lite response is OKAY, as the interface specification's register section states"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, and the interface specification ignores address bits 1:0"
