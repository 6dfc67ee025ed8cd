# Top ECO round 2: the clock trees balanced again on extracted parasitics, then setup repair
# (run again as round 14, on round 12's new wires; added cells carry the round in their names)
# The changed nets are left without wires for round 12, the routing round.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set_dont_use DFFHQNx3_ASAP7_75t_L
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc driver_inst {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Lane trees' insertion
set channel [open $::env(TOP_BUILD)/lane_insertion.rpt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(clk_core|lane_h|lane_q)\s+\d+\s+\S+\s+\S+\s+(\S+)} $line -> clock value]} {
    set lane_insertion($clock) $value
  }
}
close $channel
if {[array size lane_insertion] != 3} {
  error "eco: the lane insertion report gives [array size lane_insertion] clocks, not three"
}

# Arrivals before any change
# Every delay below is worked out from these. A buffer put ahead of a pin changes the net it
# came from, which then has no wire parasitics for that pin, so later readings on those nets
# would be early.
set lane_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mdp_lane" ? [$inst getName] : [continue]}
}]]
foreach lane $lane_insts {
  foreach clock {clk_core lane_h lane_q} {
    set pin_arrival($lane/$clock) [arrival $lane/$clock]
  }
}

# Clock tree below each root: buffers, and the register and SRAM clock pins they drive
proc tree_children {inst} {
  set children {}
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return [list {} {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set name "[$load getName]/[[$iterm getMTerm] getName]"
    if {[string match BUF* [[$load getMaster] getName]]} {
      lappend children [$load getName]
    } else {
      lappend sinks $name
    }
  }
  return [list $children $sinks]
}
proc walk {inst_name} {
  global children sinks sink_arrival latest
  lassign [tree_children [[ord::get_db_block] findInst $inst_name]] children($inst_name) sinks($inst_name)
  set values {}
  set timed {}
  foreach sink $sinks($inst_name) {
    set value [arrival $sink]
    if {![string is double -strict $value] || abs($value) > 1e5} {
      continue
    }
    set sink_arrival($sink) $value
    lappend timed $sink
    lappend values $value
  }
  set sinks($inst_name) $timed
  foreach child $children($inst_name) {
    lappend values [walk $child]
  }
  set latest($inst_name) [tcl::mathfunc::max -1e9 {*}$values]
  return $latest($inst_name)
}
# The final names stage may have given a root a suffix, where a net had its name
set roots {}
foreach name {clock_register_root clock_h_root} {
  set matches [lsort [lmap inst [$block getInsts] {
    expr {[string match ${name}* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] \
      && [regexp "^${name}_*(cell_*)?\$" [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  if {[llength $matches] != 1} {
    error "eco: no single root buffer named $name: $matches"
  }
  lappend roots [lindex $matches 0]
}
foreach root $roots {
  walk $root
}

# Target
# Every lane's three pins come to its latest, so a lane's flops sit at that arrival plus the
# lane tree. The target is the latest lane's flops or the register sinks' 95th percentile,
# whichever is later, and earlier lanes and tree branches are delayed to it. The few sinks
# beyond the percentile stay late, since a chain on every other branch would cost thousands
# of buffers.
foreach lane $lane_insts {
  set pin_target($lane) [tcl::mathfunc::max {*}[lmap clock {clk_core lane_h lane_q} {set pin_arrival($lane/$clock)}]]
  set lane_flops($lane) [mean [lmap clock {clk_core lane_h lane_q} {expr {$pin_target($lane) + $lane_insertion($clock)}}]]
}
set lane_latest [tcl::mathfunc::max {*}[lmap lane $lane_insts {set lane_flops($lane)}]]
set register_arrivals [lsort -real [lmap sink [array names sink_arrival] {set sink_arrival($sink)}]]
set register_latest [lindex $register_arrivals [expr {int(0.95 * [llength $register_arrivals])}]]
set target [expr {max($lane_latest, $register_latest)}]

set report [open $report_file a]
set line [format "balancing: lane flops latest %.1f ps, register sinks at the 95th percentile %.1f ps, target %.1f ps" \
  $lane_latest $register_latest $target]
puts $report "\n$line"
puts "eco: $line"

# Delay chains
# BUFx4 stages of about 27 ps each, then a last buffer sized to land closest to the delay. The
# delay is read across the chain alone, since the net ahead of it is no longer the extracted one.
set delay_index 0
proc chain_input {pin} {
  set inst [driver_inst $pin]
  return $inst/A
}
proc delay_ahead_of {pin cell} {
  global delay_index block dbu round
  if {$delay_index >= 3000} {
    error "eco: 3000 delay buffers placed and the arrivals are still apart"
  }
  lassign [[$block findITerm $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name clock_balance_${round}_${delay_index}_ -net_name clock_balance_net_${round}_${delay_index}_
  incr delay_index
}
proc add_delay {pin delay} {
  if {$delay < 10.0} {
    return 0.0
  }
  if {$delay > 600.0} {
    error "eco: $pin asks for [format %.1f $delay] ps of delay"
  }
  delay_ahead_of $pin BUFx4_ASAP7_75t_L
  set first [chain_input $pin]
  set realised [expr {[arrival $pin] - [arrival $first]}]
  while {$delay - $realised > 30.0} {
    delay_ahead_of $first BUFx4_ASAP7_75t_L
    set first [chain_input $first]
    set realised [expr {[arrival $pin] - [arrival $first]}]
  }
  set gap [expr {$delay - $realised}]
  if {$gap <= 6.0} {
    return $realised
  }
  delay_ahead_of $first BUFx2_ASAP7_75t_L
  set added [driver_inst $first]
  set best ""
  set best_error 1e9
  foreach size {2 3 4 5 6f 8 10 12} {
    replace_cell $added BUFx${size}_ASAP7_75t_L
    set error [expr {abs($delay - ([arrival $pin] - [arrival [chain_input $first]]))}]
    if {$error < $best_error} {
      set best $size
      set best_error $error
    }
  }
  replace_cell $added BUFx${best}_ASAP7_75t_L
  if {$best_error < abs($gap)} {
    set first [chain_input $first]
  } else {
    # The last buffer lands further off than the gap it was for, so it comes out again
    set buffer [[ord::get_db_block] findInst $added]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set load [[ord::get_db_block] findITerm $first]
    $load disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $load connect $input
  }
  return [expr {[arrival $pin] - [arrival $first]}]
}

# Lanes
# A lane's early pins come to its latest pin, and the whole lane, dividers included, is then
# delayed at its branch buffer to the target.
puts $report "\nlane        clk_core   lane_h   lane_q   flops  branch_delay"
foreach lane $lane_insts {
  foreach clock {clk_core lane_h lane_q} {
    add_delay $lane/$clock [expr {$pin_target($lane) - $pin_arrival($lane/$clock)}]
  }
  set branch [driver_inst $lane/clk_core]
  while {[string match clock_delay_* $branch] || [string match clock_balance_* $branch]} {
    set branch [driver_inst $branch/A]
  }
  set realised [add_delay $branch/A [expr {$target - $lane_flops($lane)}]]
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f  (%s)" $lane \
    {*}[lmap clock {clk_core lane_h lane_q} {set pin_arrival($lane/$clock)}] $lane_flops($lane) $realised $branch]
}

# Register trees
# Each buffer is delayed by what its latest sink lacks of the target, less what its ancestors
# were given. An SRAM clock pin that stays early gets the rest at its own pin; a leaf's
# registers lie within 30 um and keep their spread.
proc balance {inst_name above} {
  global children sinks sink_arrival latest target report
  # The tree builder's dummy loads have no sinks
  if {$latest($inst_name) < 0.0} {
    return
  }
  set want [expr {$target - $latest($inst_name) - $above}]
  set realised [add_delay $inst_name/A $want]
  set above [expr {$above + $realised}]
  foreach sink $sinks($inst_name) {
    set sink_want [expr {$target - $sink_arrival($sink) - $above}]
    if {$sink_want > 10.0 && [[[[[ord::get_db_block] findITerm $sink] getInst] getMaster] isBlock]} {
      add_delay $sink $sink_want
    }
  }
  foreach child $children($inst_name) {
    balance $child $above
  }
}
foreach root $roots {
  balance $root 0.0
}
puts $report "delay buffers added: $delay_index"
close $report

# Setup
# Hold is left to round 3, with FF alone loaded: with both corners in one session a divided
# clock's latency at FF takes the SS delay up to its divider, and hold repair then put 4,232
# buffers on the top's paths into the lanes, where sign-off reads FF alone.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10

# Legalise
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $nets] nets left for the routing round"
global_connect
write_db $::env(ECO_OUTPUT)
