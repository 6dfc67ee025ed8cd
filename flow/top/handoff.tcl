# Top hand-off views at the corner in TOP_CORNER, one session each: with TOP_MODE func or shift the
# clock latencies at which that mode's port budgets count, with TOP_MODE views Liberty and the LEF

set corner $::env(TOP_CORNER)
set mode $::env(TOP_MODE)
set corners [list $corner]
source flow/top/views.tcl
set final_folder [expr {[info exists ::env(FINAL_FOLDER)] ? $::env(FINAL_FOLDER) : "$::env(TOP_BUILD)/final"}]
read_db $final_folder/lakeshore_mdp.odb
read_spef $final_folder/lakeshore_mdp_$corner.spef

# Port budgets
if {$mode ne "views"} {
  set sdc_file flow/top/$mode.sdc
  set latency_file $final_folder/handoff_latency_${mode}_$corner.txt
  source flow/top/budget_latency.tcl
  exit
}

# Liberty and LEF
# The functional constraints without the port drivers, which write_timing_model would count
# into every arc
set channel [open flow/top/func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc_file $final_folder/handoff_views_$corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $constraints
close $channel
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

write_timing_model -library_name lakeshore_mdp_$corner -cell_name lakeshore_mdp $final_folder/lakeshore_mdp_$corner.lib
write_abstract_lef -bloat_occupied_layers $final_folder/lakeshore_mdp.lef
