include = "signoff/mlp_top.limits.toml"
design = "designs/mlp_top.json"
# The top holds eight tiles and fifteen SRAMs, about 200,000 cells flat.
patience = 4
# aclk is divided from the core clock outside the block, and its edges are
# aligned with every second edge of clk.
related_clocks = [["clk", "aclk"]]

# The routed tile's views. The landing checks point them at views of the
# placed tile with -D tile_views=build/views/mlp_tile_placed.
[vars]
tile_views = "build/views/mlp_tile"
run = "final_eco_recovered"

# The run folder that is signed off: the ECO copy of TOP_VARIANT of the
# Makefile.
[files]
synth = "build/flow/mlp_top/results/asap7/mlp_top/$run/1_2_yosys.v"
odb = "build/flow/mlp_top/results/asap7/mlp_top/$run/6_final.odb"
gds = "build/flow/mlp_top/results/asap7/mlp_top/$run/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[coverage.exclude]]
module = "axi_slave"
text = ["end else if (acknowledged) begin"]
reason = "control_regs copies the request toggle on every clk edge, so the acknowledge is back by the first aclk edge in WAIT_ACKNOWLEDGE and the slave never waits there"

[[coverage.exclude]]
module = "axi_slave"
text = ["default: begin"]
reason = "no input leads to an unused state code"


[[mode]]
name = "func"
sdc = ["constraints/mlp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlp_top.sdc"]

[[macro]]
name = "mlp_tile"
lef = "$tile_views/mlp_tile.lef"
gds = "build/views/mlp_tile/mlp_tile.gds"
lib = { slow = "$tile_views/mlp_tile_slow.lib", typical = "$tile_views/mlp_tile_typical.lib", fast = "$tile_views/mlp_tile_fast.lib" }

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The tester gives the scan ports 40% of the period of their clock in both
# modes. In scan shift the functional ports keep their functional budgets.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks and resets have no budget, only the fabric's driver.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are chained after placement; each chain enters its tile from scan_in as the RTL connects it, and the tile's scan_out runs through a band of the top's own flops to scan_out, so scan_out, and scan_in[16] with the aclk chain, differ from the RTL"

# The pins reach only the first stage of each synchronizer. Scan shift holds
# both resets high, so the entries apply to the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken in by a two-flop synchronizer on its own clock"

# The four-state reset check of the top's RTL must see a control output
# that loses its reset.
[[fault]]
patch = "tests/faults/result_valid_without_reset.patch"
command = "scripts/reset_x_check.sh"
says = "XCHECK FAIL"

# The result FIFO writes on the marker of one tile and relies on the tiles'
# lockstep, which result_unit asserts in every bench run. A tile whose
# marker is lost must fail the bench.
[[fault]]
patch = "tests/faults/tile_out_of_step.patch"
fails = "bench"

# The slave answers only OKAY (00) and SLVERR (10), so bit 0 of both
# response fields is tied low.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite responses are OKAY or SLVERR only, whose low bit is 0"
