# lakeshore_mdp: the top with its eight lanes and eleven SRAMs
include = "signoff/lakeshore_mdp.limits.toml"
design = "design.json"
patience = 4

# The lane's views: the final ones from its routed layout. The early run before routing takes
# the placement abstract instead (-D lane_views=build/lane/abstract).
[vars]
lane_views = "build/lane/final"

[files]
synth = "build/top/synth.v"
odb = "build/top/final/lakeshore_mdp.odb"
gds = "build/top/final/lakeshore_mdp.gds"

# ports that the specification gives no budget: the phase output to the neighbours, and the
# resets and scan pins, which the constraints bound apart
[[timing.port]]
name = "clk_phase"
modes = ["func"]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.08]
output_ns = [0.0, 0.08]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite answers OKAY or SLVERR only, and every register is a 32-bit word
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only (lakeshore-mdp interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits are not decoded (lakeshore-mdp interface, AXI4-Lite)"

# Resets are asynchronous at the port and synchronised in each domain
# The aligned datapath reset and its copies at the lanes are set at once by rst_n and released
# only through their D input, which comes from the datapath reset's synchroniser and is still
# asserted when rst_n rises.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_align.held", "u_reset_align_lane_0.held", "u_reset_align_lane_1.held",
      "u_reset_align_lane_2.held", "u_reset_align_lane_3.held", "u_reset_align_lane_4.held",
      "u_reset_align_lane_5.held", "u_reset_align_lane_6.held", "u_reset_align_lane_7.held"]
modes = ["func"]
reason = "asserted at once by rst_n and released synchronously: its D input is the clk_core synchroniser's output, which rst_n also holds asserted, so the release of the set never races a change of D"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "power-on reset: it asserts every synchroniser at once and is released through each one's two stages"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "datapath and configuration reset requests, taken through two stages in each domain"

# Scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["flow/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

[[macro]]
name = "mdp_lane"
lef = "$lane_views/mdp_lane.lef"
gds = "build/lane/final/mdp_lane.gds"
lib = { slow = "$lane_views/mdp_lane_SS.lib", fast = "$lane_views/mdp_lane_FF.lib", typical = "$lane_views/mdp_lane_TT.lib" }

# the divider registers change in the active region, ahead of the data that their clocks capture
[sim]
models = ["rtl/macro_models/DFFHQNx3_ASAP7_75t_L.sv"]

# Yosys's flattened reading loses the order in which a divider's clock and the data it captures
# change at the common edge, so the clock generator and the dividers are simulated as written.
[[mutants.keep]]
module = "mdp_clock_gen"
reason = "its divided clocks must change ahead of the data that they capture, which the flattened reading does not keep"

[[mutants.keep]]
module = "mdp_lane_divider"
reason = "its divided clocks must change ahead of the data that they capture, which the flattened reading does not keep"
