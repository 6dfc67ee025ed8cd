# Clock insertion of the routed lane at SS, from its own clock pins to its flops, for the top's
# balancing

set corners {SS}
source flow/common/kit.tcl
read_db build/lane/final/mdp_lane.odb
read_spef build/lane/final/mdp_lane_SS.spef
set sdc_file build/lane/final/views_SS.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set report [open $::env(TOP_BUILD)/lane_insertion.rpt w]
puts $report "clock      flops   min_ps   max_ps  mean_ps"
foreach clock {clk_core lane_h lane_q} {
  set arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  if {[llength $arrivals] == 0} {
    error "lane insertion: no flops on $clock"
  }
  puts $report [format "%-10s %5d %8.1f %8.1f %8.1f" $clock [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $report
puts [exec cat $::env(TOP_BUILD)/lane_insertion.rpt]
