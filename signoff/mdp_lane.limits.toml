# lakeshore-mdp lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

# static drop is judged at the slow corner
[power]
corner = "SS"

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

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
