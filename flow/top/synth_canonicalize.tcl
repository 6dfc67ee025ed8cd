# The lanes are black boxes here. slang writes their parameters, localparams included, onto
# each instance, which the netlist readers downstream reject, so all of them are dropped.
set lane_cells [tee -q -s result.string dump t:mdp_lane]
foreach {line name} [regexp -all -inline {parameter \\(\w+)} $lane_cells] {
  setparam -unset $name t:mdp_lane
}
