# Top ECO round 10 (run again as round 17): hold repair at FF, with the changed nets left
# without wires for round 12,
# which routes them with those of every other round
#
# SS is loaded as well, so that repair keeps setup there. Repair at FF alone (a first run of
# this round, before round 9 existed) padded the framer's counter paths, whose capture flops sit
# 74 ps early on the register tree, and they missed setup at SS by 75 ps. With both corners
# loaded, a divided clock's latency at FF takes SS delays up to its divider, so hold on its paths
# reads up to 220 ps worse at FF than it is: a run with them in added 2,557 buffers and left
# -217.5 ps. Paths that a divided clock launches or captures are left out here. At FF alone,
# before this round, two of the 75 hold misses were such paths (clk_h launches, -1.8 and
# -0.2 ps), and none into the lanes.

set corners {SS FF}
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
# clk_phase's hold at FF was padded in round 8 up to its setup at SS, so repair here leaves it
# alone.
set_false_path -hold -to [get_ports clk_phase]
set divided [get_clocks {clk_h lane_h_* lane_q_*}]
set_false_path -hold -from $divided
set_false_path -hold -to $divided

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl
set report [open $report_file a]
source flow/top/eco_common.tcl
eco_start
puts $report "\nhold before repair, worst of SS and FF: [format %.1f [sta::worst_slack -min]] ps"

# The nets that the rounds before left without wires have no wire parasitics here
# (eco_parasitics.tcl), so hold on them counts their pins alone.
repair_timing -hold -hold_margin 10
puts $report "hold after repair, worst of SS and FF: [format %.1f [sta::worst_slack -min]] ps"
set changed [eco_finish $report]
close $report
puts "eco: $changed cells new or resized"
