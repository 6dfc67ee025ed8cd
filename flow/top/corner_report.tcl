# Slack of one stage's database with one corner loaded, since a generated clock's latency mixes
# the corners when several are: setup at SS, hold at FF

set corner $::env(REPORT_CORNER)
set corners [list $corner]
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(REPORT_DB)
source flow/common/estimates.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_file $::env(REPORT_FILE)
if {$corner eq "SS"} {
  source flow/common/timing_report.tcl
  exit
}

set report [open $report_file w]
puts $report "clock      hold_wns_ps  hold_tns_ps  failing"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay min -path_group $name -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set wns 0.0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set tns [expr {$tns + $slack}]
    set wns [expr {min($wns, $slack)}]
  }
  puts $report [format "%-8s %12.1f %12.1f %8d" $name $wns $tns [llength $ends]]
}
puts $report "\nworst hold paths: slack_ps  start -> end"
foreach path_end [find_timing_paths -path_delay min -group_path_count 12 -endpoint_path_count 1 -slack_max 0] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
puts [exec cat $report_file]
