# Top ECO round 11: hold pads on the shift-mode paths from the functional inputs (run again as
# round 18; added cells carry the round in their names)
#
# The shift constraints hold the functional inputs (in_*, rec_credit, axi_*) still, but give
# them the tester's strobe, a minimum input delay of 0 from scan_clk's mean arrival at the
# registers, so that every input has a delay. Registers that the trees clock later than that
# mean miss hold on short paths from those inputs: run 13's sign-off read -14.8 ps at SS and
# -13.5 ps at FF, and run 14's round 10 session -48.4 ps at SS, all on AXI inputs. No round
# before this one repairs shift-mode hold on them, since every other round runs on the
# functional constraints. Functional setup at SS on the same paths can be tight (axi_wvalid
# 31.0 ps and axi_awvalid 23.6 ps in run 14), so hold repair on the shift constraints alone
# could break it.
#
# A session of its own first writes the functional setup slack at SS of every cell input in the
# inputs' fan-out (eco_func_slack.tcl). Here, in shift mode with SS and FF loaded (shift mode has
# one clock, scan_clk, and no generated clock whose latency could mix the corners), each hold
# miss under 10 ps is padded at the pin on its worst path nearest the input whose functional
# setup slack can take the pad: 1.3 times the hold it lacks plus 20 ps, less what pads on the
# same path already took, as round 8 does for the reset synchroniser's paths. Where no pin has
# that much, the pin with the most slack left is padded until 20 ps of it remain, and the miss is
# listed. The new nets are left without wires for round 12, the routing round.

set corners {SS FF}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/shift.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report [open $reports/eco_round${round}.rpt w]
source flow/top/eco_common.tcl
source flow/top/eco_cone.tcl
eco_start

# Functional setup slack at SS, from a session of its own
set slack_file $reports/eco_round${round}_func_setup.txt
file delete $slack_file
exec env ECO_FUNC_SLACK=$slack_file openroad -exit -no_init -threads 4 \
  -log $::env(TOP_BUILD)/logs/eco${round}_func_setup.log flow/top/eco_func_slack.tcl
if {![file exists $slack_file]} {
  error "eco: the functional setup session wrote no $slack_file"
}
set fh [open $slack_file]
foreach line [split [string trim [read $fh]] \n] {
  if {[llength $line] != 2} {
    error "eco: unparsed line in $slack_file: $line"
  }
  lassign $line name value
  set func_setup($name) [expr {$value eq "none" ? 1e9 : $value}]
}
close $fh
puts $report "functional setup slack at SS read for [array size func_setup] pins"

set margin 10.0
set keep 20.0
set pad_cell BUFx2_ASAP7_75t_R
set pad_index 0
array set added {}

# Worst shift-mode hold path into a pin, over SS and FF
proc worst_hold_path {name} {
  set paths [find_timing_paths -path_delay min -to [get_pins $name]]
  return [expr {[llength $paths] ? [lindex $paths 0] : ""}]
}
proc end_hold {name} {
  set path [worst_hold_path $name]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
# Functional setup slack left at a pin of a path: its own, less the pads on the path up to it
proc setup_left {path_pins name} {
  global func_setup added
  if {![info exists func_setup($name)]} {
    return -1e9
  }
  set left $func_setup($name)
  foreach pin $path_pins {
    if {[info exists added($pin)]} {
      set left [expr {$left - $added($pin)}]
    }
    if {$pin eq $name} {
      break
    }
  }
  return $left
}

# Endpoints: the register, lane and SRAM input pins of the cone that miss hold in shift mode
set cone [functional_input_cone $block]
set ends {}
foreach name $cone {
  set pin [get_pins $name]
  set inst [[$block findITerm $name] getInst]
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < $margin} {
    lappend ends [list $name $slack]
  }
}
set ends [lsort -real -index 1 $ends]
puts $report "shift-mode hold under $margin ps at [llength $ends] endpoints in the functional inputs' fan-out"
if {[llength $ends]} {
  puts $report "worst before: [lindex $ends 0 0] [format %.1f [lindex $ends 0 1]] ps"
}
puts $report "endpoint, hold before (ps), padded pin, its functional setup slack at SS before, pads, hold after, status"

# Pads one endpoint's worst path at its chosen pin until hold there reaches the margin, the pin's
# functional setup slack is down to the amount kept, or a pad gains less than 1 ps (the worst
# path has moved to another branch). Returns {status slack pin}, status one of met, moved,
# register, setup.
proc pad_worst_path {end} {
  global block dbu margin keep pad_cell pad_index added report round
  set path [worst_hold_path $end]
  if {$path eq "" || [set slack [get_property $path slack]] >= $margin} {
    return [list met [end_hold $end] ""]
  }
  set start [get_full_name [get_property $path startpoint]]
  if {[get_ports -quiet $start] eq ""} {
    return [list register $slack $start]
  }
  # The path's cell inputs by their database names (escaped as in the fan-out list), the port
  # at its start left out
  set path_pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] ne ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco: no database pin for [get_full_name $pin]"
    }
    lappend path_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set need [expr {$margin - $slack}]
  set chosen ""
  set best ""
  set best_left -1e9
  foreach name $path_pins {
    set left [setup_left $path_pins $name]
    if {$left >= 1.3 * $need + $keep} {
      set chosen $name
      break
    }
    if {$left > $best_left} {
      set best $name
      set best_left $left
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  if {$chosen eq "" || [setup_left $path_pins $chosen] <= $keep} {
    return [list setup $slack $chosen]
  }
  set setup_before [setup_left $path_pins $chosen]
  set count 0
  set now $slack
  set status met
  while {$now < $margin} {
    if {$count >= 40 || [setup_left $path_pins $chosen] <= $keep} {
      set status setup
      break
    }
    set db_pin [$block findITerm $chosen]
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins [list $chosen] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
      -buffer_name hold_shift_${round}_${pad_index}_ -net_name hold_shift_net_${round}_${pad_index}_
    incr pad_index
    incr count
    # The pad's delay at SS, late, as functional setup will see it
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $chosen]] -filter "direction == output"]]
    set delay [expr {[get_property [get_pins [get_full_name $pad]/Y] arrival_max_rise] \
      - [get_property [get_pins [get_full_name $pad]/A] arrival_max_rise]}]
    if {![string is double -strict $delay] || $delay <= 0.0 || $delay > 200.0} {
      error "eco: pad [get_full_name $pad] at $chosen reads a delay of $delay ps"
    }
    set added($chosen) [expr {([info exists added($chosen)] ? $added($chosen) : 0.0) + $delay}]
    set previous $now
    set now [end_hold $end]
    if {$now < $margin && $now - $previous < 1.0} {
      set status moved
      break
    }
  }
  puts $report [format "%s %.1f  %s %.1f  %d  %.1f  %s" $end $slack $chosen $setup_before $count $now $status]
  return [list $status $now $chosen]
}

set unmet {}
foreach entry $ends {
  set end [lindex $entry 0]
  # A path that moves to another branch is taken up again, three times at most
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    lassign [pad_worst_path $end] status slack pin
    if {$status ne "moved"} {
      break
    }
  }
  switch $status {
    met {}
    register {
      lappend unmet [list $end $slack "launched by the register $pin"]
    }
    setup {
      lappend unmet [list $end $slack "no functional setup slack left on its path ($pin)"]
    }
    moved {
      lappend unmet [list $end $slack "the worst path moved to another branch three times"]
    }
  }
}
puts $report "pads: $pad_index, at [array size added] pins"
puts $report "endpoints left under $margin ps: [llength $unmet]"
foreach entry $unmet {
  puts $report "  [lindex $entry 0] [format %.1f [lindex $entry 1]] ps ([lindex $entry 2])"
}
set still [lsort -real [lmap entry $ends {end_hold [lindex $entry 0]}]]
if {[llength $still]} {
  puts $report "worst after, over the endpoints that missed: [format %.1f [lindex $still 0]] ps"
}
puts "eco: $pad_index shift hold pads, [llength $unmet] endpoints left under $margin ps"

set changed [eco_finish $report]
close $report
