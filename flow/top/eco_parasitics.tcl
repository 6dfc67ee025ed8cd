# Parasitics of a top ECO round, sourced after read_db: the placement estimate for every net,
# then the extraction of the round's input over it, at each corner in $corners.
#
# A net that an earlier round left without wires is not in the SPEF and keeps its estimate;
# without the estimate it counts its pins' capacitance alone, and every round after the first
# reads such nets (each round leaves its changes for the routing round). In a probe on the lane's
# routed database with one buffer-driven net of ten loads cut open, its loads read a slew of
# 32 ps on the SPEF alone and 119 ps with the estimate underneath, and every routed net keeps the
# SPEF's values.
source flow/common/estimates.tcl
estimate_parasitics -placement
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  read_spef $::env(ECO_SPEF)
}
