# Timing repair of lakeshore_mdp after its clock trees, at both corners

set corners {SS FF}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/cts_balanced.odb
source flow/common/estimates.tcl
# DFFHQNx3 is kept for the divider registers, whose simulation model changes ahead of the
# other registers at the same edge.
set_dont_use DFFHQNx3_ASAP7_75t_L

set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
# Shift paths are timed too, through SI, so that hold repair covers them. scan_en itself only
# changes between shift and capture, so its own paths keep their hold check alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# Setup at SS, then hold at both corners
estimate_parasitics -placement
# scan_mode is held by case analysis, which keeps repair_design off its fan-out to the clock
# muxes of every divider, so the case is lifted for that step.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
set report_file $::env(TOP_BUILD)/reports/cts.rpt
source flow/common/timing_report.tcl
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}

write_db $::env(TOP_BUILD)/cts.odb
