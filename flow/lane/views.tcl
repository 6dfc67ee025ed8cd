# Lane timing views and LEF from the final layout, at the corner in LANE_CORNER

set corner $::env(LANE_CORNER)
set corners [list $corner]
source flow/common/kit.tcl
set final_folder [expr {[info exists ::env(FINAL_FOLDER)] ? $::env(FINAL_FOLDER) : "build/lane/final"}]
read_db $final_folder/mdp_lane.odb
read_spef $final_folder/mdp_lane_$corner.spef

# Views come from the functional constraints without the port drivers, which
# write_timing_model would count into every arc. The top drives the pins itself.
set channel [open flow/lane/func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc_file $final_folder/views_$corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $constraints
close $channel

# Clocks through the built trees, so that the port delays count from the
# trees' mean arrival at the flops
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name mdp_lane_$corner -cell_name mdp_lane $final_folder/mdp_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $final_folder/mdp_lane.lef
