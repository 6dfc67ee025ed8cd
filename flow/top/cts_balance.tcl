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
  if {$delay_index >= 200} {
    error "cts: 200 delay buffers placed and the arrivals are still apart"
  }
  set iterm [$block findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 0.27}]] \
    -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index
  incr delay_index
}

set lane_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mdp_lane" ? [$inst getName] : [continue]}
}]]
proc lane_pin_mean {} {
  global lane_insts
  set pins {}
  foreach lane $lane_insts {
    foreach pin {clk_core lane_h lane_q} {
      lappend pins [get_pins $lane/$pin]
    }
  }
  return [mean_arrival $pins]
}

# Lane pins at the lanes' source latency
# The lanes take 280 ps at their clock pins as given. Delay at the lane branch's root moves
# every lane pin and divider alike.
set lane_latency 280.0
while {[lane_pin_mean] < $lane_latency - 15.0} {
  delay_ahead_of clock_lane_root/A BUFx4_ASAP7_75t_L
}
puts [format "cts: lane pins at %.1f ps on average" [lane_pin_mean]]

# The three clocks of each lane within 10 ps
# The divided clocks come later, by the divider's clock-to-output and mux, so the clk_core pin
# is the one delayed as a rule. A chain of buffers brings each early pin to within 40 ps of the
# latest, and the last buffer of the chain is sized to land closest to it.
proc match_pin {pin target} {
  global delay_index
  set block [ord::get_db_block]
  while {$target - [arrival $pin] > 40.0} {
    delay_ahead_of $pin BUFx4_ASAP7_75t_L
  }
  set gap [expr {$target - [arrival $pin]}]
  if {$gap <= 8.0} {
    return
  }
  delay_ahead_of $pin BUFx2_ASAP7_75t_L
  foreach iterm [[[$block findITerm $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set best ""
  set best_error 1e9
  foreach size {2 3 4 5 6f 8 10 12} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
    set error [expr {abs($target - [arrival $pin])}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster BUFx${best}_ASAP7_75t_L]

  # A buffer that lands further away than the gap it was for comes out again
  if {$best_error > $gap} {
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

# Top registers at the lane flops' arrival
# The target is the lane pins' arrival plus the lane trees' mean insertion, which the lane's
# clock tree stage reports.
set channel [open build/lane/reports/cts_summary.rpt]
set lane_summary [read $channel]
close $channel
set lane_means {}
foreach line [split $lane_summary \n] {
  if {[regexp {^(clk_core|lane_h|lane_q)\s+\d+\s+\S+\s+\S+\s+(\S+)} $line -> clock mean]} {
    lappend lane_means $mean
  }
}
if {[llength $lane_means] != 3} {
  error "cts: the lane's clock tree summary gives [llength $lane_means] means, not three"
}
set lane_tree [expr {([tcl::mathop::+ {*}$lane_means]) / 3.0}]
set register_target [expr {[lane_pin_mean] + $lane_tree}]
foreach {root clocks} {clock_register_root clk_core clock_h_root clk_h} {
  set pins [register_clock_pins $clocks]
  while {[mean_arrival $pins] < $register_target - 10.0} {
    delay_ahead_of $root/A BUFx4_ASAP7_75t_L
  }
  puts [format "cts: %s registers at %.1f ps on average, target %.1f" $clocks [mean_arrival $pins] $register_target]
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
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
        puts $report [format "%-40s %8.1f" [iterm_name $iterm] [arrival [iterm_name $iterm]]]
      }
    }
  }
}
close $report
puts [exec cat $summary_file]

write_db $::env(TOP_BUILD)/cts_balanced.odb
