# Parasitics of a top ECO round, sourced after read_db: the extraction of the round's input, at
# each corner in $corners.
#
# A net that an earlier round left without wires is not in the SPEF and counts its pins'
# capacitance alone. In a probe on the lane's routed database with one buffer-driven net of ten
# loads cut open, its loads read a slew of 32 ps on the SPEF alone and 119 ps with the placement
# estimate underneath. The estimate can't stay underneath, though: run 16's round 1 with
# estimate_parasitics -placement ahead of read_spef stopped at its first resize with EST-0104
# (inconsistent parasitics state), since the database edits after the estimate (fillers
# removed, pins reconnected) leave the estimator with nets to update that it may not update over
# the SPEF. So the open nets stay without wires' parasitics until the routing round, and the
# round after it reads them extracted.
source flow/common/estimates.tcl
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} else {
  read_spef $::env(ECO_SPEF)
}
