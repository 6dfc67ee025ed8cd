# SLVT share, utilization, cell count and lane channels of a final database (openroad)

source scripts/check_report.tcl
set database [check_setting CHECK_DB ""]
set targets_file [check_setting CHECK_TARGETS ""]
set reports [check_setting CHECK_REPORTS build/checks]
set level [file tail [file dirname $targets_file]]

check_run "check_physical $level" $reports/physical_$level.rpt {
  check_need_file $database
  check_need_file $targets_file
  source $targets_file
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  check_line "inputs: $database, targets $targets_file"
  check_line [format "%-16s %12s %12s  %s" item value limit status]

  # Cells by threshold voltage
  # Fill, taps and decaps are left out of the count, and so are macros (SRAMs and lanes).
  set cells 0
  set slvt 0
  set left_out 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
      incr left_out
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavour]} {
      error "cell $name of [$inst getName] has no threshold voltage in its name"
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  if {!$cells} {
    error "the database has no standard cells"
  }
  check_line "counted: $cells standard cells; left out: $left_out fill, tap and decap cells and $macros macros"

  set share [expr {double($slvt) / $cells}]
  set status [expr {$share <= $target(slvt_share) ? "pass" : "FAIL"}]
  check_line [format "%-16s %11.1f%% %11.1f%%  %s" slvt_share [expr {100 * $share}] [expr {100 * $target(slvt_share)}] $status]
  if {$status eq "FAIL"} {
    check_miss [format "SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $target(slvt_share)}]]
  }

  set limit [expr {2 * $target(cell_estimate)}]
  set status [expr {$cells <= $limit ? "pass" : "FAIL"}]
  check_line [format "%-16s %12d %12d  %s (estimate %d, %.2f times)" cells $cells $limit $status \
    $target(cell_estimate) [expr {double($cells) / $target(cell_estimate)}]]
  if {$status eq "FAIL"} {
    check_miss "$cells cells, limit $limit (twice the estimate of $target(cell_estimate))"
  }

  # Utilization, counted as the floorplan check counts it
  source scripts/core_utilization.tcl
  set utilization [core_utilization $block]
  lassign $target(utilization) least most
  set status [expr {$utilization >= $least && $utilization <= $most ? "pass" : "FAIL"}]
  check_line [format "%-16s %11.1f%% %12s  %s" utilization [expr {100 * $utilization}] \
    [format "%.0f-%.0f%%" [expr {100 * $least}] [expr {100 * $most}]] $status]
  if {$status eq "FAIL"} {
    check_miss [format "utilization %.1f%%, target %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $least}] \
      [expr {100 * $most}]]
  }

  # Channels between neighbouring lanes of the row
  if {[info exists target(channel_width)]} {
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mdp_lane"} {
        lappend lanes [list [[$inst getBBox] xMin] $inst]
      }
    }
    if {[llength $lanes] < 2} {
      error "the database has [llength $lanes] mdp_lane instances, so no channel"
    }
    set lanes [lmap pair [lsort -integer -index 0 $lanes] {lindex $pair 1}]
    set row [[[lindex $lanes 0] getBBox] yMin]
    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
      if {[[$east getBBox] yMin] != $row} {
        check_miss "[$east getName] is not in the row of [[lindex $lanes 0] getName]"
      }
      set width [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
      set status [expr {$width >= 0 && $width <= $target(channel_width) + 0.0005 ? "pass" : "FAIL"}]
      check_line [format "%-16s %9.3f um %9.3f um  %s (%s to %s)" channel $width $target(channel_width) $status \
        [$west getName] [$east getName]]
      if {$status eq "FAIL"} {
        check_miss [format "channel %s to %s %.3f um, limit %.1f" [$west getName] [$east getName] $width $target(channel_width)]
      }
    }
  }
}
