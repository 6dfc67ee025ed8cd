# mdp_lane: the lane partition, hardened once and placed eight times
include = "signoff/mdp_lane.limits.toml"
design = "designs/mdp_lane.json"

# The three clock pins carry clk_core and its /2 and /4, which share a rising edge every four
# core cycles, and the constraints time every path among them
related_clocks = [["clk_core", "lane_h", "lane_q"]]

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final/mdp_lane.odb"
gds = "build/lane/final/mdp_lane.gds"

# Bits 31:12 of each template descriptor are reserved, and the template store carries them
[[allow]]
what = "unread_input"
names = ["tpl_data[12]", "tpl_data[13]", "tpl_data[14]", "tpl_data[15]", "tpl_data[16]", 
  "tpl_data[17]", "tpl_data[18]", "tpl_data[19]", "tpl_data[20]", "tpl_data[21]", "tpl_data[22]", 
  "tpl_data[23]", "tpl_data[24]", "tpl_data[25]", "tpl_data[26]", "tpl_data[27]", "tpl_data[28]", 
  "tpl_data[29]", "tpl_data[30]", "tpl_data[31]", "tpl_data[44]", "tpl_data[45]", "tpl_data[46]", 
  "tpl_data[47]", "tpl_data[48]", "tpl_data[49]", "tpl_data[50]", "tpl_data[51]", "tpl_data[52]", 
  "tpl_data[53]", "tpl_data[54]", "tpl_data[55]", "tpl_data[56]", "tpl_data[57]", "tpl_data[58]", 
  "tpl_data[59]", "tpl_data[60]", "tpl_data[61]", "tpl_data[62]", "tpl_data[63]", "tpl_data[76]", 
  "tpl_data[77]", "tpl_data[78]", "tpl_data[79]", "tpl_data[80]", "tpl_data[81]", "tpl_data[82]", 
  "tpl_data[83]", "tpl_data[84]", "tpl_data[85]", "tpl_data[86]", "tpl_data[87]", "tpl_data[88]", 
  "tpl_data[89]", "tpl_data[90]", "tpl_data[91]", "tpl_data[92]", "tpl_data[93]", "tpl_data[94]", 
  "tpl_data[95]", "tpl_data[108]", "tpl_data[109]", "tpl_data[110]", "tpl_data[111]", 
  "tpl_data[112]", "tpl_data[113]", "tpl_data[114]", "tpl_data[115]", "tpl_data[116]", 
  "tpl_data[117]", "tpl_data[118]", "tpl_data[119]", "tpl_data[120]", "tpl_data[121]", 
  "tpl_data[122]", "tpl_data[123]", "tpl_data[124]", "tpl_data[125]", "tpl_data[126]", 
  "tpl_data[127]"]
reason = "reserved bits of the template descriptors (lakeshore-mdp interface, Template format), which the store carries whole"

# Scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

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

# port budgets: the top's share of each window, as the lane's constraints derive them

[[timing.port]]
name = "wr_credit"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tpl_*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cnt_select*"
modes = ["func"]
input_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cnt_data*"
modes = ["func"]
output_ns = [0.0, 1.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_credit"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 2.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reset_credit"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "reset_*"
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
