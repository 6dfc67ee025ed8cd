# Balancing of lakeshore_mdp's clock trees against the lanes
# Arrivals are read with the slow corner alone loaded, because a generated clock's latency mixes
# the corners when several are.
set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/cts_trees.odb
source flow/common/estimates.tcl
set block [ord::get_db_block]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [$master getName] ne "mdp_lane"}]
}

set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc register_clock_pins {clocks} {
  set pins {}
  foreach clock $clocks {
    lappend pins {*}[all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
  }
  return [lmap pin $pins {expr {[string match u_lane_* [get_full_name $pin]] ? [continue] : $pin}}]
}

set delay_index 0
proc delay_ahead_of {pin cell} {
  global delay_index block
  if {$delay_index >= 1000} {
    error "cts: 1000 delay buffers placed and the arrivals are still apart"
  }
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
    -buffer_name clock_delay_${delay_index}_ -net_name clock_delay_net_${delay_index}_
  incr delay_index
}

set lane_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mdp_lane" ? [$inst getName] : [continue]}
}]]
# The lane pins are measured at clk_core, to which the divided clocks are matched below. A
# generated clock's latency is not updated when buffers go in ahead of its register, so the
# divided pins read too early until the next full timing update.
proc lane_pin_mean {} {
  global lane_insts
  return [mean_arrival [lmap lane $lane_insts {get_pins $lane/clk_core}]]
}

# The three clocks of each lane within 10 ps
# The divided clocks come later, by the divider's clock-to-output and mux, so the clk_core pin
# is the one delayed as a rule. A chain of buffers brings each early pin to within 40 ps of the
# latest, and the last buffer of the chain is sized to land closest to it.
proc pin_driver {pin} {
  foreach iterm [[[[ord::get_db_block] findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc size_to {buffer pin target} {
  set best ""
  set best_error 1e9
  foreach size {2 3 4 5 6f 8 10 12} {
    replace_cell [$buffer getName] BUFx${size}_ASAP7_75t_L
    set error [expr {abs($target - [arrival $pin])}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell [$buffer getName] BUFx${best}_ASAP7_75t_L
  return $best_error
}

proc match_pin {pin target} {
  set block [ord::get_db_block]
  while {$target - [arrival $pin] > 40.0} {
    delay_ahead_of $pin BUFx4_ASAP7_75t_L
  }
  set gap [expr {$target - [arrival $pin]}]
  if {$gap <= 8.0} {
    return
  }
  delay_ahead_of $pin BUFx2_ASAP7_75t_L
  set buffer [pin_driver $pin]

  # A buffer that lands further away than the gap it was for comes out again
  if {[size_to $buffer $pin $target] > $gap} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set load [$block findITerm $pin]
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $load connect $input
  }
}

foreach lane $lane_insts {
  set target [tcl::mathfunc::max {*}[lmap pin {clk_core lane_h lane_q} {arrival $lane/$pin}]]
  foreach pin {clk_core lane_h lane_q} {
    match_pin $lane/$pin $target
  }
  puts [format "cts: %s clock pins at %.1f, %.1f and %.1f ps" $lane \
    [arrival $lane/clk_core] [arrival $lane/lane_h] [arrival $lane/lane_q]]
}

# Branches of the register trees
# The tree builder leaves the branches of a tree up to 150 ps apart across the die. Each branch
# just above the leaves is delayed until its sinks come within 15 ps of the latest branch of its
# tree, and the roots are delayed to the target after that.
proc clock_buffers_below {net} {
  set buffers {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}
proc sink_pins_below {inst} {
  set pins {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      lappend pins {*}[sink_pins_below $load]
    } elseif {![[$load getMaster] isBlock]} {
      lappend pins [get_pins [iterm_name $iterm]]
    }
  }
  return $pins
}
proc leaf_parents {inst} {
  set children [clock_buffers_below [[$inst findITerm Y] getNet]]
  set grandchildren 0
  foreach child $children {
    incr grandchildren [llength [clock_buffers_below [[$child findITerm Y] getNet]]]
  }
  if {[llength $children] == 0} {
    return {}
  } elseif {$grandchildren == 0} {
    return [list $inst]
  }
  set parents {}
  foreach child $children {
    lappend parents {*}[leaf_parents $child]
  }
  return $parents
}
foreach root {clock_register_root clock_h_root} {
  set branches {}
  foreach branch [leaf_parents [$block findInst $root]] {
    set pins [sink_pins_below $branch]
    if {[llength $pins]} {
      lappend branches [list $branch [mean_arrival $pins]]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $branches {lindex $entry 1}]]
  set delayed 0
  foreach entry $branches {
    lassign $entry branch mean
    set input "[$branch getName]/A"
    set start [arrival $input]
    while {$mean + [arrival $input] - $start < $latest - 15.0} {
      delay_ahead_of $input BUFx4_ASAP7_75t_L
      incr delayed
    }
  }
  puts [format "cts: %d branches of %s's tree, latest at %.1f ps, %d delay buffers" \
    [llength $branches] $root $latest $delayed]
}

# Top registers at the lane flops' arrival
# The target is the lane pins' arrival plus the lane trees' mean insertion, read from the routed
# lane. The lane's clock tree stage estimated 205 ps, and its routed trees take about 150 ps.
set channel [open $::env(TOP_BUILD)/lane_insertion.rpt]
set lane_summary [read $channel]
close $channel
set lane_means {}
foreach line [split $lane_summary \n] {
  if {[regexp {^(clk_core|lane_h|lane_q)\s+\d+\s+\S+\s+\S+\s+(\S+)} $line -> clock mean]} {
    lappend lane_means $mean
    set lane_insertion($clock) $mean
  }
}
if {[llength $lane_means] != 3} {
  error "cts: the lane's insertion report gives [llength $lane_means] means, not three"
}
set lane_tree [expr {([tcl::mathop::+ {*}$lane_means]) / 3.0}]
proc lane_flop_mean {} {
  global lane_insts lane_insertion
  set total 0.0
  foreach lane $lane_insts {
    foreach clock {clk_core lane_h lane_q} {
      set total [expr {$total + [arrival $lane/$clock] + $lane_insertion($clock)}]
    }
  }
  return [expr {$total / (3 * [llength $lane_insts])}]
}

# Lane pins at the lanes' source latency
# The lanes take 280 ps at their clock pins as given. Where the register trees can't come that
# early, the lane pins are delayed instead, to the registers' arrival less the lane trees.
# Delay at the lane branch's root moves every lane pin and divider alike.
set register_natural [tcl::mathfunc::max {*}[lmap clock {clk_core clk_h} {mean_arrival [register_clock_pins $clock]}]]
set lane_target [expr {max(280.0, $register_natural - $lane_tree)}]
while {[lane_pin_mean] < $lane_target - 10.0} {
  delay_ahead_of clock_lane_root/A BUFx4_ASAP7_75t_L
}
puts [format "cts: lane pins at %.1f ps on average, target %.1f, registers before balancing %.1f" \
  [lane_pin_mean] $lane_target $register_natural]

# The divided clocks' latencies are brought up to date by reading the constraints again, and the
# clk_core pins are matched to them once more.
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach lane $lane_insts {
  set buffer [pin_driver $lane/clk_core]
  if {[string match clock_delay_* [$buffer getName]]} {
    size_to $buffer $lane/clk_core [tcl::mathfunc::max [arrival $lane/lane_h] [arrival $lane/lane_q]]
  }
}

# The register roots get whole buffers to within 25 ps of the lane flops' mean arrival, and a last
# buffer sized to land closest to it.
proc size_for_mean {buffer pins target} {
  set best ""
  set best_error 1e9
  foreach size {2 3 4 5 6f 8 10 12} {
    replace_cell [$buffer getName] BUFx${size}_ASAP7_75t_L
    set error [expr {abs($target - [mean_arrival $pins])}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell [$buffer getName] BUFx${best}_ASAP7_75t_L
  return $best_error
}
set register_target [lane_flop_mean]
foreach {root clocks} {clock_register_root clk_core clock_h_root clk_h} {
  set pins [register_clock_pins $clocks]
  while {[mean_arrival $pins] < $register_target - 25.0} {
    delay_ahead_of $root/A BUFx4_ASAP7_75t_L
  }
  set gap [expr {$register_target - [mean_arrival $pins]}]
  if {$gap > 5.0} {
    delay_ahead_of $root/A BUFx2_ASAP7_75t_L
    size_for_mean [pin_driver $root/A] $pins $register_target
  }
  puts [format "cts: %s registers at %.1f ps on average, target %.1f" $clocks [mean_arrival $pins] $register_target]
}

# SRAM clock pins at the registers' arrival
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_sram $inst]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
          lappend pins [iterm_name $iterm]
        }
      }
    }
  }
  return $pins
}
foreach pin [sram_clock_pins] {
  match_pin $pin $register_target
  puts [format "cts: %s at %.1f ps" $pin [arrival $pin]]
}

detailed_placement
check_placement
global_connect

# Report
estimate_parasitics -placement
set summary_file $::env(TOP_BUILD)/reports/cts_summary.rpt
file mkdir $::env(TOP_BUILD)/reports
set report [open $summary_file w]
puts $report [format "lane trees' mean insertion %.1f ps, register target %.1f ps" $lane_tree $register_target]
puts $report "lane       clk_core   lane_h   lane_q   spread"
foreach lane $lane_insts {
  set arrivals [lmap pin {clk_core lane_h lane_q} {arrival $lane/$pin}]
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f" $lane {*}$arrivals \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts $report "\nclock      registers   min_ps   max_ps  mean_ps"
foreach clock {clk_core clk_h} {
  set arrivals [lsort -real [lmap pin [register_clock_pins $clock] {get_property $pin arrival_max_rise}]]
  puts $report [format "%-10s %9d %8.1f %8.1f %8.1f" $clock [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
puts $report "\nSRAM clock pins"
foreach pin [sram_clock_pins] {
  puts $report [format "%-40s %8.1f" $pin [arrival $pin]]
}
close $report
puts [exec cat $summary_file]

write_db $::env(TOP_BUILD)/cts_balanced.odb
