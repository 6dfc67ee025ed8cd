# lakeshore-mdp top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# static drop is judged at the slow corner, with the stated macro power
[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 6.0 }

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "lane_h*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = "lane_q*"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

# clocks, scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ingest: the aggregator abuts the block
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# records and credits: the book builder sits across a channel, and the
# registers behind these ports are inside the lanes, so the budget counts
# from the clock pin
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite from the distant fabric
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.88]
output_ns = [0.0, 0.88]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_messages_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_max_cycles"
max = 24
