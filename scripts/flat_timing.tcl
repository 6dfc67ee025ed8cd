# Flat timing across both levels, one mode and corner a session (sta)

source scripts/check_report.tcl
set mode [check_setting CHECK_MODE func]
set corner [check_setting CHECK_CORNER SS]
set reports [check_setting CHECK_REPORTS build/checks]
set paths_file $reports/flat_timing_${mode}_${corner}_paths.rpt

check_run "flat_timing $mode $corner" $reports/flat_timing_${mode}_$corner.rpt {
  source scripts/flat_design.tcl
  if {![llength [all_clocks]]} {
    error "the constraints define no clock"
  }

  # Slack by check and path group (capture clocks, and the groups of path delays)
  check_line [format "%-6s %-16s %10s %12s %9s  %s" check group wns_ps tns_ps failing worst_path]
  foreach {check delay} {setup max hold min} {
    set count 0
    foreach group [lsort [sta::path_group_names]] {
      if {$group eq "unconstrained"} {
        continue
      }
      set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1]
      if {![llength $worst]} {
        continue
      }
      # Each search frees the path ends of the one before
      set path_end [lindex $worst 0]
      set wns [get_property $path_end slack]
      set path "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
      set slacks [lmap failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {get_property $failing slack}]
      incr count [llength $slacks]
      check_line [format "%-6s %-16s %10.1f %12.1f %9d  %s" $check $group $wns [tcl::mathop::+ 0.0 {*}$slacks] \
        [llength $slacks] $path]
    }

    # Every path group, clocked or not
    set wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    check_line [format "%-6s %-16s %10.1f %12.1f %9d" $check all $wns $tns $count]
    if {$wns < 0} {
      check_miss [format "%s WNS %.1f ps, TNS %.1f ps over %d endpoints" $check $wns $tns $count]
    }
  }

  # Worst paths of each group
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $paths_file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $paths_file
  check_line "paths: $paths_file"
}
