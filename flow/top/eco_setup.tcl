# Top ECO round 9: setup repair at SS alone, with the changed nets left without wires for the
# routing round (run again as round 16)
#
# Round 8's pads are held. Repair may take out hold buffers of earlier rounds on the paths it
# mends, and round 10 repairs hold after it.

set corners {SS}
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

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl
set report [open $report_file a]
source flow/top/eco_common.tcl
eco_start

set pads [get_cells -quiet {hold_pad_* hold_reset_*}]
if {![llength $pads]} {
  error "eco: no pads of round 8 found"
}
set_dont_touch $pads
puts $report "\nsetup before repair: [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup -setup_margin 10
puts $report "setup after repair: [format %.1f [sta::worst_slack -max]] ps"
unset_dont_touch $pads

set changed [eco_finish $report]
close $report
puts "eco: $changed cells new or resized"
