# mdp_lane: the lane partition, hardened once and placed eight times
include = "signoff/mdp_lane.limits.toml"
design = "designs/mdp_lane.json"

[files]
synth = "build/lane/synth/mdp_lane.v"
odb = "build/lane/final/mdp_lane.odb"
gds = "build/lane/final/mdp_lane.gds"

[[mode]]
name = "func"
sdc = ["flow/lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# the divider registers change in the active region, ahead of the data that their clocks capture
[sim]
models = ["rtl/macro_models/DFFHQNx3_ASAP7_75t_L.sv"]
