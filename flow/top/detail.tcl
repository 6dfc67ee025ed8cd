# Repair and detailed placement of lakeshore_mdp
set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/global.odb
source flow/common/estimates.tcl
# DFFHQNx3 is kept for the divider registers, whose simulation model changes ahead of the
# other registers at the same edge.
set_dont_use DFFHQNx3_ASAP7_75t_L
set sdc_file flow/top/func.sdc
source flow/common/read_constraints.tcl
# Shift paths are timed too, through SI, so that hold repair covers them. scan_en itself only
# changes between shift and capture, so its own paths keep their hold check alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# Slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design
detailed_placement

# Setup at SS, clocks still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
file mkdir $::env(TOP_BUILD)/reports
set report_file $::env(TOP_BUILD)/reports/placed.rpt
source flow/common/timing_report.tcl

write_db $::env(TOP_BUILD)/placed.odb
