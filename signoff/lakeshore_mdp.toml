# lakeshore_mdp: the top with its eight lanes and eleven SRAMs
include = "signoff/lakeshore_mdp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/lakeshore_mdp.v"
odb = "build/top/final/lakeshore_mdp.odb"
gds = "build/top/final/lakeshore_mdp.gds"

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
lef = "build/lane/final/mdp_lane.lef"
gds = "build/lane/final/mdp_lane.gds"
lib = { slow = "build/lane/final/mdp_lane_slow.lib", fast = "build/lane/final/mdp_lane_fast.lib", typical = "build/lane/final/mdp_lane_typical.lib" }

# the divider registers change in the active region, ahead of the data that their clocks capture
[sim]
models = ["rtl/macro_models/DFFHQNx3_ASAP7_75t_L.sv"]
