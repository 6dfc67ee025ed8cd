# Top ECO round 22: setup at SS by threshold-voltage swaps on the routed top, with no new wires
#
# Run 17's sign-off read setup at -139.1 ps at SS on 306 endpoints, the worst on the write bus,
# whose paths run through LVT and RVT cells (OA222x2_ASAP7_75t_R took 204 ps of 787). An LVT or
# RVT cell and its SLVT twin share one layout but for the implant, so a swap changes no pin and
# no wire: the round's input keeps its routing, and the next stage only streams it again. The
# top's SLVT share was 8.1% in run 17, against the specification's 28%.
#
# The round, in functional mode at SS alone, in up to four passes:
# 1. Proposes swaps: endpoint by endpoint from the worst, the LVT and RVT cells on its ten worst
#    paths that no pass has decided, the slowest first, each swapped here for a trial until the
#    endpoint keeps the margin of 10 ps. Hold pads (cells named hold*) are proposed only from
#    the third pass on.
# 2. Checks them for hold in two sessions of their own (eco_pin_hold.tcl), functional mode at FF
#    alone and then shift mode at SS and FF, on this session's database without the trials. A
#    faster cell takes delay from every hold path through it, so each swap is made there on top
#    of the swaps accepted before it and kept only if its output's hold slack still keeps the
#    guard of 10 ps, the margin of the hold repair in round 21.
# 3. Makes the swaps that both sessions accepted.
# A pass after the first proposes for the endpoints that still miss. A last pass proposes the
# drivers of the nets that miss the slew limit at SS, under the same check. Then the hold misses
# left, listed by sessions of their own, get RVT twins on their worst paths where setup allows. The report gives
# setup before and after each pass and the worst endpoints left, and the round stops if the
# SLVT share would pass the specification's 28%.
#
# In run 20 the round read each cell's hold slack once before any swap and swapped every cell
# whose reading kept a guard of 20 ps, on every missing path at once. On the path into
# u_clock_gen.step, where setup at SS read -3.8 ps, all 40 hold pads read +21.3 ps at FF and were
# swapped, and sign-off read that path's hold at FF at -42.8 ps and its setup at SS at +299 ps.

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
set hold_guard 10.0
set max_passes 4
# Hold pads are proposed from the pass after this one on. A pad stands where hold was short, so
# swapping it gives back the hold it was put there for; a logic cell on the same path mostly
# has hold to spare. In a trial with pads proposed from the first pass, 137 of 481 proposals
# failed the functional check, nearly all of them pads.
set pad_passes 2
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

# Proposals of a pass, in the SS session. The data of the missing paths (the ten worst to each
# endpoint under the margin) is collected first, since a swap leaves the path objects stale.
# A path's points run from its launch register's output to the endpoint; the launch and
# capture registers are candidates as well (run 22's round left SDFHx1_ASAP7_75t_L registers at
# both ends of its worst path, since it took only the cells between them).
# Then, endpoint by endpoint from the worst, the undecided LVT and RVT cells on its paths are
# swapped for a trial, the slowest at SS first, until that endpoint keeps the margin: an
# endpoint that an earlier one's swaps already mended takes none. Run 20's round swapped every
# cell on every missing path at once (1,069 in its first pass). No cell of the clock network is
# among the points.
# Returns the proposals, each {pin twin inst master}, with the trial swaps still made.
proc endpoint_setup {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins $name]
  }
  set value [get_property $object slack_max]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}]
}
# Rising arrival at SS of the clock pin (CLK in every register of the kit) of the register that
# drives a pin, or the pin's own arrival less 50 ps where it has none
proc launch_clock_arrival {pin} {
  set clock_pin [get_pins -quiet "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  if {$clock_pin ne ""} {
    set value [get_property $clock_pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      return $value
    }
  }
  return [expr {[get_property $pin arrival_max_rise] - 50.0}]
}
proc propose {allow_pads} {
  global margin decided
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 10 \
    -slack_max $margin]
  set ends [dict create]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set cells {}
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set name [get_full_name $pin]
      if {[get_ports -quiet $name] eq "" && [get_property $pin direction] eq "output"} {
        if {$last ne ""} {
          lappend cells [list $name [expr {$arrival - $last}]]
        } else {
          # The first point is the launch register's output: its delay counts from its clock,
          # read once every path is read (a query here can leave the path objects stale)
          lappend cells [list $name launch $arrival]
        }
      }
      set last $arrival
    }
    # The capture register, whose setup time a faster twin shortens, last of the path's cells
    set end_pin [get_property $path endpoint]
    if {[get_ports -quiet [get_full_name $end_pin]] eq ""} {
      lappend cells [list [get_full_name $end_pin] 0.0]
    }
    if {![dict exists $ends $end]} {
      dict set ends $end [list $slack {}]
    }
    dict set ends $end [list [lindex [dict get $ends $end] 0] \
      [concat [lindex [dict get $ends $end] 1] $cells]]
  }
  # The launch registers' delays, now that the paths are read
  foreach end [dict keys $ends] {
    lassign [dict get $ends $end] slack cells
    set resolved {}
    foreach cell $cells {
      if {[lindex $cell 1] eq "launch"} {
        lassign $cell name - arrival
        set cell [list $name [expr {$arrival - [launch_clock_arrival [get_pins $name]]}]]
      }
      lappend resolved $cell
    }
    dict set ends $end [list $slack $resolved]
  }
  set order [lsort -real -index 1 [lmap end [dict keys $ends] {
    list $end [lindex [dict get $ends $end] 0]}]]
  set proposals {}
  foreach entry $order {
    set end [lindex $entry 0]
    if {[endpoint_setup $end] >= $margin} {
      continue
    }
    foreach cell [lsort -real -decreasing -index 1 [lindex [dict get $ends $end] 1]] {
      set name [lindex $cell 0]
      if {[info exists decided($name)]} {
        continue
      }
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      if {!$allow_pads && [string match hold* [$inst getName]]} {
        continue
      }
      set decided($name) 1
      set master [$inst getMaster]
      set twin [slvt_twin [$master getName]]
      if {$twin eq ""} {
        continue
      }
      $inst swapMaster $twin
      lappend proposals [list $name $twin $inst $master]
      if {[endpoint_setup $end] >= $margin} {
        break
      }
    }
  }
  return [list [dict size $ends] [llength $paths] $proposals]
}

# Hold check of proposals in sessions of their own (eco_pin_hold.tcl), on this session's database
# without the trial swaps: functional mode at FF alone first, then shift mode at SS and FF on
# what the first accepted. Each swap there counts every swap accepted before it. The accepted
# swaps are then made here. Returns the counts proposed, accepted in functional mode and
# accepted in both.
proc check_swaps {proposals label} {
  global reports round hold_guard
  foreach proposal $proposals {
    lassign $proposal name twin inst master
    $inst swapMaster $master
  }
  set current $::env(TOP_BUILD)/eco/round${round}_${label}.odb
  write_db $current
  set list_file $reports/eco_round${round}_${label}_swaps.txt
  set fh [open $list_file w]
  puts $fh [join [lmap proposal $proposals {list [lindex $proposal 0] [[lindex $proposal 1] getName]}] \n]
  close $fh
  set counts {}
  foreach mode {func shift} {
    set result_file $reports/eco_round${round}_${label}_${mode}_hold.txt
    file delete $result_file
    exec env ECO_PIN_MODE=$mode ECO_INPUT=$current ECO_SWAPS=$list_file ECO_SWAP_GUARD=$hold_guard \
      ECO_SWAP_RESULT=$result_file openroad -exit -no_init -threads 4 \
      -log $::env(TOP_BUILD)/logs/eco${round}_${label}_${mode}_hold.log flow/top/eco_pin_hold.tcl
    if {![file exists $result_file]} {
      error "eco: the $mode hold session wrote no $result_file"
    }
    set fh [open $result_file]
    set lines [split [string trim [read $fh]] \n]
    close $fh
    set accepted {}
    set read 0
    foreach line $lines {
      if {[llength $line] != 5 || [lindex $line 4] ni {accepted rejected}} {
        error "eco: unparsed line in $result_file: $line"
      }
      incr read
      if {[lindex $line 4] eq "accepted"} {
        lappend accepted [list [lindex $line 0] [lindex $line 1]]
      }
    }
    set listed [llength [split [string trim [exec cat $list_file]] \n]]
    if {$read != $listed} {
      error "eco: $read of $listed swaps read from $result_file"
    }
    lappend counts [llength $accepted]
    # The shift session checks only what the functional one accepted
    set list_file $reports/eco_round${round}_${label}_${mode}_accepted.txt
    set fh [open $list_file w]
    puts $fh [join $accepted \n]
    close $fh
    if {![llength $accepted]} {
      if {$mode eq "func"} {
        lappend counts 0
      }
      break
    }
  }
  file delete $current
  set db [ord::get_db]
  if {[lindex $counts end] > 0} {
    set fh [open $list_file]
    foreach line [split [string trim [read $fh]] \n] {
      lassign $line name twin_name
      set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      $inst swapMaster [$db findMaster $twin_name]
      set ::made_faster([$inst getName]) 1
    }
    close $fh
  }
  return [list [llength $proposals] {*}$counts]
}

# Passes: each proposes for the endpoints that still miss, so that a path whose first swaps are
# refused or fall short shows the next cells
set swapped 0
set refused 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  lassign [propose [expr {$pass > $pad_passes}]] end_count path_count proposals
  puts $report "pass $pass: $end_count endpoints under $margin ps, $path_count paths, [llength $proposals] swaps proposed"
  if {![llength $proposals]} {
    break
  }
  puts $report "pass $pass: setup at SS with every proposal made: [format %.1f [sta::worst_slack -max]] ps"
  lassign [check_swaps $proposals pass$pass] proposed func_count both_count
  incr swapped $both_count
  incr refused [expr {$proposed - $both_count}]
  puts $report "pass $pass: $func_count accepted at FF in functional mode, $both_count in shift mode too; setup at SS [format %.1f [sta::worst_slack -max]] ps"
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
set drivers {}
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
    set decided($driver_name) 1
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [$inst getMaster]
    set twin [slvt_twin [$master getName]]
    if {$twin ne ""} {
      lappend drivers [list $driver_name $twin $inst $master]
    }
  }
}
puts $report "slew: [llength $violators] pins over the limit at SS, [llength $drivers] LVT or RVT drivers not yet decided"
if {[llength $drivers]} {
  lassign [check_swaps $drivers slew] proposed func_count both_count
  incr swapped $both_count
  incr refused [expr {$proposed - $both_count}]
  puts $report "slew: $func_count accepted at FF in functional mode, $both_count in shift mode too; [llength [slew_violators]] pins over the limit at SS after"
}

# Hold: the cells on the worst path of each hold miss left, listed by sessions of their own
# (eco_hold_list.tcl: functional mode at FF alone, shift mode at SS and FF) on this session's
# database, go to their RVT twins where every pin of the cell keeps the setup margin at SS here.
# A slower cell only adds delay to the hold paths through it, so no hold check follows. Cells
# that this round made faster, and each miss's capture register, are left alone. In run 23 the
# one functional miss at FF was an SRAM data pin (-9.8 ps) behind LVT buffers whose setup
# (clk_h, 1.6 ns) had hundreds of picoseconds to spare.
proc rvt_twin {master_name} {
  global db
  if {[string match DFFHQNx3* $master_name]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}
proc cell_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
set hold_db $::env(TOP_BUILD)/eco/round${round}_hold.odb
write_db $hold_db
set misses {}
foreach mode {func shift} {
  set list_file $reports/eco_round${round}_${mode}_hold_left.txt
  file delete $list_file
  exec env ECO_LIST_MODE=$mode ECO_INPUT=$hold_db ECO_HOLD_LIST=$list_file openroad -exit -no_init \
    -threads 4 -log $::env(TOP_BUILD)/logs/eco${round}_${mode}_hold_left.log flow/top/eco_hold_list.tcl
  if {![file exists $list_file]} {
    error "eco: the $mode hold session wrote no $list_file"
  }
  set fh [open $list_file]
  set count 0
  foreach line [split [string trim [read $fh]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unparsed line in $list_file: $line"
    }
    if {[lindex $line 1] < 0.0} {
      lappend misses [list $mode {*}$line]
      incr count
    }
  }
  close $fh
  puts $report "hold: $count $mode misses listed after the swaps"
}
file delete $hold_db
set slowed 0
set slow_refused 0
foreach entry $misses {
  lassign $entry mode name slack launch capture inputs
  set end_inst ""
  if {[get_ports -quiet $name] eq ""} {
    set end_inst [[[sta::sta_to_db_pin [get_pins $name]] getInst] getName]
  }
  set cells {}
  foreach pin_name $inputs {
    set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
    set inst_name [$inst getName]
    if {$inst_name eq $end_inst || [info exists ::made_faster($inst_name)] \
        || [info exists slow_decided($inst_name)]} {
      continue
    }
    set slow_decided($inst_name) 1
    set master [$inst getMaster]
    set twin [rvt_twin [$master getName]]
    if {$twin eq ""} {
      continue
    }
    $inst swapMaster $twin
    if {[cell_setup $inst] < $margin} {
      $inst swapMaster $master
      incr slow_refused
    } else {
      lappend cells $inst_name
      incr slowed
    }
  }
  puts $report [format "  %s %s %.1f ps: %s" $mode $name $slack \
    [expr {[llength $cells] ? [join $cells ,] : "no cell with setup to spare"}]]
}
puts $report "hold: $slowed cells slowed to RVT, $slow_refused left for their setup at SS; setup at SS [format %.1f [sta::worst_slack -max]] ps; [llength [slew_violators]] pins over the slew limit at SS"

set share [slvt_share]
set setup_after [sta::worst_slack -max]
puts $report "cells swapped to SLVT: $swapped; refused by the hold checks: $refused; slowed to RVT for hold: $slowed"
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
