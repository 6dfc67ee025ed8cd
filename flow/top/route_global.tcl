# Top global route, with repair on its parasitics

set corners {SS FF}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/cts.odb
source flow/common/estimates.tcl
# DFFHQNx3 is kept for the divider registers, whose simulation model changes ahead of the
# other registers at the same edge.
set_dont_use DFFHQNx3_ASAP7_75t_L

set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
# Shift paths keep their hold repair, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Global route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
file mkdir $::env(TOP_BUILD)/reports
pin_access
set routed [catch {tee -variable route_messages \
  {global_route -verbose -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt}} route_error]
set overflow -1
regexp -line {^Total\s.*\s(\d+)\s*$} $route_messages -> overflow
puts "top: global route overflow $overflow"
if {$routed} {
  write_db $::env(TOP_BUILD)/global_route_failed.odb
  error "top: global route overflows, so detailed routing is not started: $route_error"
}

# Repair
# Only slew, capacitance and hold are repaired here. The top's setup misses after its trees are
# the datapath reset's fan-out to 24 lane pins and the long store-to-AXI crossings, which sizing
# can't mend. Repair on global-route parasitics reroutes the whole top after every move, so
# neither setup nor hold repair finished a pass in 20 minutes; hold is repaired on placement
# parasitics instead, with a margin for the longer routed wires.
estimate_parasitics -global_routing
# scan_mode is held by case analysis, which keeps repair_design off its fan-out to the clock
# muxes of every divider, so the case is lifted for that step.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
repair_timing -hold -hold_margin 10

# The repaired cells are legalised and the top routed globally again from scratch: incremental
# global routing crashed in the legaliser's callback after the switch to placement parasitics.
detailed_placement
global_route -congestion_report_file $::env(TOP_BUILD)/reports/congestion_repair.rpt
check_placement
global_connect

# Antennas
# ASAP7's technology LEF has no antenna rules, so no net is expected to
# need a diode.
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
}

# Fill
# Every row is filled before detailed routing, since decap cells placed after it can break
# spacing to the wires.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

estimate_parasitics -global_routing
set report_file $::env(TOP_BUILD)/reports/global_route.rpt
source flow/common/timing_report.tcl
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
write_db $::env(TOP_BUILD)/global_route.odb
