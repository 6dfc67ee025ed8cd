# Top ECO round 3: hold at FF alone on extracted parasitics (run again as round 15)
#
# The changed nets are left without wires for round 12, which routes the changes of every round
# at once (run 12's round 3, with its own detailed route, took 139 minutes).

set corners {FF}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set_dont_use DFFHQNx3_ASAP7_75t_L
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl

source flow/top/eco_common.tcl
eco_start

# The nets that rounds 1 and 2 left without wires have no wire parasitics here
# (eco_parasitics.tcl), so hold on them counts their pins alone.

# Hold
repair_timing -hold -hold_margin 10

# Legalise
# Only new and resized cells move, and their nets are left without wires for the routing round.
set report [open $report_file a]
set changed [eco_finish $report]
close $report
puts "eco: $changed cells new or resized"
