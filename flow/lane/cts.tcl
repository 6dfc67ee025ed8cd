# Lane clock trees, with timing repair at both corners

set corners {SS FF}
source flow/common/kit.tcl
source flow/lane/settings.tcl
read_db build/lane/placed.odb
source flow/common/estimates.tcl

set sdc_file flow/lane/func.sdc
source flow/common/read_constraints.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# Trees
# The three clocks cover the same area with 500 to 1,100 flops each, so
# they come out at the same depth from the same LVT buffers.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# Port budgets from the built trees
# The SDC is read again so that its port delays count from the trees' mean
# arrival at the flops.
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
# Shift paths are timed too, through SI, so that hold repair covers them.
# scan_en itself only changes between shift and capture, so its own paths
# keep their hold check alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Setup at SS, then hold at SS and FF
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
optimize_mirroring
check_placement
global_connect

# Insertion at the flops
# Late arrivals at SS, counted from the SDC's source latency at the clock
# pins, so the pin's own driver is included.
estimate_parasitics -placement
set pin_latency 280.0
file mkdir build/lane/reports
set summary_file build/lane/reports/cts_summary.rpt
set report [open $summary_file w]
puts $report "clock      flops   min_ps   max_ps  mean_ps"
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend arrivals [expr {[get_property $pin arrival_max_rise] - $pin_latency}]
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts $report [format "%-8s %7d %8.1f %8.1f %8.1f" [get_name $clock] [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / [llength $arrivals]}]]
}

# Slack by corner
puts $report "\ncorner  check    wns_ps     tns_ps  failing"
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    foreach path_end $worst {
      set wns [expr {min($wns, [get_property $path_end slack])}]
    }
    set tns 0.0
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path_end $ends {
      set tns [expr {$tns + [get_property $path_end slack]}]
    }
    puts $report [format "%-6s  %-5s  %8.1f %10.1f %8d" $corner $check $wns $tns [llength $ends]]
  }
}
close $report
puts [exec cat $summary_file]
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF

set report_file build/lane/reports/cts.rpt
source flow/common/timing_report.tcl

write_db build/lane/cts.odb
