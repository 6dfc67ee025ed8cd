# Lane abstract: LEF, and Liberty at the corner in LANE_CORNER

set corner $::env(LANE_CORNER)
set corners [list $corner]
source flow/common/kit.tcl
set folder build/lane/abstract
read_db build/lane/placed.odb
source flow/common/estimates.tcl

# Views come from the functional constraints without the port drivers, which
# write_timing_model would count into every arc. The top drives the pins itself.
set channel [open flow/lane/func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
file mkdir $folder
set sdc_file $folder/views_$corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $constraints
close $channel
source flow/common/read_constraints.tcl

# Before the lane's trees are built, its registers are taken at the trees'
# budget of 300 ps.
set_clock_latency 300 [all_clocks]

estimate_parasitics -placement
write_timing_model -library_name mdp_lane_$corner -cell_name mdp_lane $folder/mdp_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/mdp_lane.lef
