# Top ECO round 22: setup at SS by threshold-voltage swaps on the routed top, with no new wires
#
# Run 17's sign-off read setup at -139.1 ps at SS on 306 endpoints, the worst on the write bus,
# whose paths run through LVT and RVT cells (OA222x2_ASAP7_75t_R took 204 ps of 787). An LVT or
# RVT cell and its SLVT twin share one layout but for the implant, so a swap changes no pin and
# no wire: the round's input keeps its routing, and the next stage only streams it again. The
# top's SLVT share was 8.1% in run 17, against the specification's 28%.
#
# The round, in functional mode at SS alone, in up to four passes:
# 1. Lists the cells on the data paths of every endpoint whose setup misses the margin (the ten
#    worst paths to each) that no pass has decided yet.
# 2. Reads the hold slack of those cells' output pins from two sessions of their own
#    (eco_pin_hold.tcl): functional mode at FF alone, and shift mode at SS and FF. A faster cell
#    takes delay from every hold path through it, so a cell is swapped only where its output's
#    hold slack in both modes keeps the hold guard of 20 ps.
# 3. Swaps each such LVT or RVT cell to its SLVT twin.
# A pass after the first sees the paths that the swaps before it left missing. A last pass swaps
# the drivers of the nets that miss the slew limit at SS, under the same hold guard. The report gives
# setup before and after each pass and the worst endpoints left, and the round stops if the
# SLVT share would pass the specification's 28%.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report [open $reports/eco_round${round}.rpt w]

set margin 10.0
set hold_guard 20.0
set max_passes 4
set slvt_limit 0.28

# SLVT twin of a master, or "" where it has none or is SLVT already
# DFFHQNx3 is left alone: sign-off's gate-level runs simulate it by the project's own model.
proc slvt_twin {master_name} {
  global db
  if {[string match DFFHQNx3* $master_name]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base flavour]} {
    return ""
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc slvt_share {} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$cells ? double($slvt) / $cells : 0.0}]
}

set setup_before [sta::worst_slack -max]
puts $report "setup at SS before the swaps: [format %.1f $setup_before] ps"
puts $report "SLVT share before the swaps: [format %.1f [expr {100.0 * [slvt_share]}]]%"

# Cells on the data paths of the misses, not yet decided: returns {pin {inst twin}} pairs
# A path's points run from its launch register's clock pin to the endpoint, so no cell of the
# clock network is among them.
proc new_candidates {} {
  global margin decided
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
    -slack_max $margin]
  set candidates [dict create]
  set ends [dict create]
  foreach path $paths {
    dict set ends [get_full_name [get_property $path endpoint]] 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      if {[info exists decided($name)]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set candidates $name [list $inst $twin]
      }
    }
  }
  return [list [dict size $ends] [llength $paths] $candidates]
}

# Hold slack of the candidates' outputs, the worse of the two modes, from sessions of their own
proc candidate_hold {candidates pass} {
  global reports round
  set pin_file $reports/eco_round${round}_pass${pass}_pins.txt
  set fh [open $pin_file w]
  puts $fh [join [dict keys $candidates] \n]
  close $fh
  set hold [dict create]
  foreach mode {func shift} {
    set hold_file $reports/eco_round${round}_pass${pass}_${mode}_hold.txt
    file delete $hold_file
    exec env ECO_PIN_MODE=$mode ECO_PINS=$pin_file ECO_PIN_HOLD=$hold_file openroad -exit -no_init \
      -threads 4 -log $::env(TOP_BUILD)/logs/eco${round}_pass${pass}_${mode}_hold.log \
      flow/top/eco_pin_hold.tcl
    if {![file exists $hold_file]} {
      error "eco: the $mode hold session wrote no $hold_file"
    }
    set fh [open $hold_file]
    set count 0
    foreach line [split [string trim [read $fh]] \n] {
      if {[llength $line] != 2 || ![dict exists $candidates [lindex $line 0]]} {
        error "eco: unparsed line in $hold_file: $line"
      }
      lassign $line name value
      set value [expr {$value eq "none" ? 1e9 : $value}]
      if {![dict exists $hold $name] || $value < [dict get $hold $name]} {
        dict set hold $name $value
      }
      incr count
    }
    close $fh
    if {$count != [dict size $candidates]} {
      error "eco: $count of [dict size $candidates] pins read from $hold_file"
    }
  }
  return $hold
}

# Passes: each takes the cells on the paths that still miss, so that a path whose worst cells
# are swapped shows the next ones
set swapped 0
set guarded 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  lassign [new_candidates] end_count path_count candidates
  puts $report "pass $pass: $end_count endpoints under $margin ps, $path_count paths, [dict size $candidates] LVT or RVT cells on them not yet decided"
  if {![dict size $candidates]} {
    break
  }
  set hold [candidate_hold $candidates $pass]
  set pass_swapped 0
  dict for {name entry} $candidates {
    set decided($name) 1
    lassign $entry inst twin
    if {[dict get $hold $name] < $hold_guard} {
      incr guarded
      continue
    }
    $inst swapMaster $twin
    incr pass_swapped
  }
  incr swapped $pass_swapped
  puts $report "pass $pass: $pass_swapped cells swapped, setup at SS [format %.1f [sta::worst_slack -max]] ps"
}
# Slew: the drivers of the nets whose pins miss the slew limit at SS
# A faster driver gives a sharper edge on the same wire. Run 20's sign-off read 53 pins over
# 320 ps at SS; 7 of the 9 worst nets had an LVT or RVT driver.
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed line of the slew report: $line"
    }
  }
  return [lsort -unique $pins]
}
set violators [slew_violators]
set drivers [dict create]
foreach name $violators {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver_name [get_full_name $driver]
    if {[info exists decided($driver_name)]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      dict set drivers $driver_name [list $inst $twin]
    }
  }
}
puts $report "slew: [llength $violators] pins over the limit at SS, [dict size $drivers] LVT or RVT drivers not yet decided"
if {[dict size $drivers]} {
  set hold [candidate_hold $drivers slew]
  set slew_swapped 0
  dict for {name entry} $drivers {
    set decided($name) 1
    lassign $entry inst twin
    if {[dict get $hold $name] < $hold_guard} {
      incr guarded
      continue
    }
    $inst swapMaster $twin
    incr slew_swapped
  }
  incr swapped $slew_swapped
  puts $report "slew: $slew_swapped drivers swapped, [llength [slew_violators]] pins over the limit at SS after"
}

set share [slvt_share]
set setup_after [sta::worst_slack -max]
puts $report "cells swapped to SLVT: $swapped; left as they were for a hold slack under $hold_guard ps: $guarded"
puts $report "setup at SS after the swaps: [format %.1f $setup_after] ps"
puts $report "SLVT share after the swaps: [format %.1f [expr {100.0 * $share}]]%"
set left [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $report "endpoints under 0 ps after the swaps: [llength $left]; the worst:"
foreach path [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $left] 0 9] {
  puts $report [format "  %.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
puts "eco: $swapped cells swapped to SLVT, setup at SS [format %.1f $setup_before] to [format %.1f $setup_after] ps"
if {$share > $slvt_limit} {
  error "eco: the SLVT share would be [format %.1f [expr {100.0 * $share}]]%, over [expr {100 * $slvt_limit}]%"
}
write_db $::env(ECO_OUTPUT)
