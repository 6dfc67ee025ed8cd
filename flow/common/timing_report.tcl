# Slack by clock, size and the worst paths, into $report_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file w]

# Setup slack by capture clock
puts $report "clock      wns_ps    tns_ps  failing"
foreach clock [all_clocks] {
  set name [get_name $clock]
  # Each search frees the path ends of the one before
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set ends [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  puts $report [format "%-8s %8.1f %9.1f %8d" $name $wns $tns [llength $ends]]
}

# Cells, area and threshold voltages
set cells 0
set area 0.0
array set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    incr flavours($flavour)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "\ncells %d, area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $area $core_area [expr {100.0 * $area / $core_area}]]
puts $report [format "LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * $flavours(L) / $cells}] [expr {100.0 * $flavours(R) / $cells}] [expr {100.0 * $flavours(SL) / $cells}]]

# Worst paths of each clock, one for each family of start and end points
# (bit indices left out), with the cells that each passes
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report "\n$name: slack_ps  cells  start -> end"
  set families {}
  foreach path_end [find_timing_paths -path_delay max -path_group $name -group_path_count 500 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set family [regsub -all {\[\d+\]} "$start $end" {}]
    if {[dict exists $families $family] || [dict size $families] >= 8} {
      continue
    }
    dict set families $family 1
    set depth [expr {[string first / $start] < 0 ? 0 : -1}]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        incr depth
      }
    }
    puts $report [format "%8.1f %6d  %s (%s) -> %s" [get_property $path_end slack] $depth \
      $start [get_name [get_property $path_end startpoint_clock]] $end]
  }
}
close $report
puts [exec cat $report_file]
