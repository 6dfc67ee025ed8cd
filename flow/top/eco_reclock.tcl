# Top ECO round 8: the clock generator's step and sync registers and the core reset
# synchroniser clocked from the branches of their loads, with delay pads for hold, then slew
# and setup repair at SS
#
# phase, phase_zero, the clk_h divider register, step and sync all hang on the clock
# generator's early branch (about 105 ps at SS and 56 ps at FF in run 13), since the clk_h
# divider must lead its tree. step only feeds the reset copies (about 834 ps at SS, 566 ps at
# FF) and sync the lane dividers (about 560 ps, 350 ps). The skew between these points is about
# 730 ps at SS and 510 ps at FF. Hold repair at FF filled the long paths with regular-Vt
# buffers, whose delay about doubles from FF to SS against the trees' 1.5 times, so the padded
# paths took about 1.55 ns at SS and gave run 13's worst setup (-208.8 ps, step into the reset
# copies) and the misses from sync into the outer lanes' dividers (-84.6 ps). The core reset
# synchroniser (u_reset_clock) sits on the register tree (809 ps at SS) and drives the early
# registers, which left it 96 ps (-131.7 ps).
#
# Here step is clocked from the nearest clock net of the reset copies, sync from the nearest
# lane divider's branch, and the reset synchroniser's three stages from the early branch, so
# that step and sync launch with the registers they feed. The hold buffers strung behind step
# and sync are removed. The crossing from the early branch then lies on the short paths into
# step and sync, which get delay pads at their D pins, made of the trunk's own delay buffer
# (BUFx4, low Vt), until FF hold there has 20 ps. The synchroniser's paths out to the later
# registers are padded after that, each past the point where they part from those into step and
# sync.
# Both corners are loaded: every clock in these paths is clk_core, which has no generated
# latency to mix between them. repair_design follows, with the pads held, for slew (a 38 fF
# net on a BUFx2 into the framer missed setup by 172.2 ps in run 13).
# Changed nets are left without wires for the routing round.

set corners {SS FF}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report [open $reports/eco_round${round}.rpt w]
source flow/top/eco_common.tcl
eco_start

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# Worst slack over the pins that match, at the worst corner
proc worst {kind pin_pattern} {
  set pins [get_pins $pin_pattern]
  if {![llength $pins]} {
    error "eco: no pin matches $pin_pattern"
  }
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin slack_$kind]
    if {![string is double -strict $value]} {
      error "eco: $pin has no $kind slack"
    }
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# Clock nets of the registers that a register's output reaches through the combinational cells
# between them, at most 5,000 cells deep
proc load_clock_nets {register} {
  set nets {}
  set seen {}
  set queue [list [[$register findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[dict size $seen] > 5000} {
        error "eco: the fan-out of [$register getName] passes 5,000 cells"
      }
      if {[$master isSequential]} {
        set clock [$load findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          lappend nets [$clock getNet]
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}
# The net among $nets whose driver lies nearest to $inst
proc nearest_net {inst nets} {
  set best ""
  set best_distance 1e12
  foreach net $nets {
    set d [distance [[$net getFirstOutput] getInst] $inst]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no clock net to choose for [$inst getName]"
  }
  return $best
}
# A clock buffer left driving nothing is removed, since the router stops on a pin without a
# guide (DRT-0222 on the repeater that had clocked sync alone, in a first run of round 11).
proc move_clock {inst net} {
  global changed_nets
  set pin [$inst findITerm CLK]
  set old [$pin getNet]
  set name [$old getName]
  $pin disconnect
  $pin connect $net
  lappend changed_nets $name [$net getName]
  if {[llength [$old getITerms]] + [llength [$old getBTerms]] < 2 && [$old getFirstOutput] ne "NULL"} {
    remove_dead_buffers [[$old getFirstOutput] getInst]
  }
  return $name
}

set step [find_register {u_clock_gen.step$*}]
set sync [find_register {u_clock_gen.sync$*}]
# The synchroniser's three stages (first, second and the delay stage behind them)
set stages [lmap inst [$block getInsts] {
  expr {[string match {u_reset_clock.stage_*} [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
if {[llength $stages] != 3} {
  error "eco: [llength $stages] registers in u_reset_clock, not 3"
}
set generator_pins {u_clock_gen.*/D u_clock_gen.u_clk_h_register.u_cell/D}
set step_loads {u_reset_align*.held*/D}
set sync_loads {u_divider_*.phase*/D u_divider_*.u_lane_*_register.u_cell/D}

puts $report "before (worst of SS and FF, ps)"
foreach {label pattern} [list "clock generator" $generator_pins "reset copies" $step_loads "lane dividers" $sync_loads] {
  puts $report [format "  %-16s setup %8.1f  hold %8.1f" $label [worst max $pattern] [worst min $pattern]]
}

# Clock moves
# step goes to the nearest clock net of the reset copies it feeds (about 800 ps at SS) and sync
# to the nearest lane divider's branch (about 560 ps). The synchroniser feeds the clock
# generator's early registers, the dividers, the data path's reset delay (on the register
# tree) and clk_phase, and it moves to the early branch with phase: on the register tree it
# left 96 ps to the early registers, and on a divider branch (a first run of this round) its
# path into step missed setup by 294 ps behind step's 35 pads. From the early branch its paths
# out to the dividers, the reset delay and clk_phase get hold pads below, with room for setup.
set early_net [[[find_register u_clock_gen.u_clk_h_register.u_cell] findITerm CLK] getNet]
set moves {}
foreach stage $stages {
  lappend moves $stage $early_net
}
lappend moves $step [nearest_net $step [load_clock_nets $step]] $sync [nearest_net $sync [load_clock_nets $sync]]
foreach {inst net} $moves {
  set was [format %.1f [clock_arrival $inst]]
  set old [move_clock $inst $net]
  puts $report [format "%s: clock net %s (%s ps) -> %s (%.1f ps, its driver %.1f um away)" [$inst getName] \
    $old $was [$net getName] [clock_arrival $inst] [expr {[distance [[$net getFirstOutput] getInst] $inst] / double($dbu)}]]
}

# Hold buffers strung behind step's and sync's outputs, up to the first other cell
set removed {}
foreach inst [list $step $sync] {
  set queue [list [[$inst findITerm QN] getNet]]
  set chain {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
        lappend chain [$load getName]
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  puts $report "[$inst getName]: [llength $chain] hold buffers behind its output removed"
  lappend removed {*}$chain
}
# remove_buffers with an empty list would strip every buffer, the trees' too
if {[llength $removed]} {
  foreach name $removed {
    set inst [$block findInst $name]
    lappend changed_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers {*}$removed
}

# Delay pads at the D pins of step and sync
set pad_index 0
set pads {}
foreach inst [list $step $sync] {
  set pin [$inst getName]/D
  set count 0
  while {[set slack [worst min $pin]] < 20.0} {
    if {$count >= 60} {
      error "eco: 60 pads at $pin and FF hold there is still [format %.1f $slack] ps"
    }
    lassign [[$inst findITerm D] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
      -buffer_name hold_pad_${pad_index}_ -net_name hold_pad_net_${pad_index}_
    lappend pads [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]]
    incr pad_index
    incr count
  }
  puts $report [format "%s: %d pads, hold %.1f ps, setup %.1f ps" $pin $count $slack [worst max $pin]]
}

puts $report "after the clock moves and pads"
foreach {label pattern} [list "clock generator" $generator_pins "reset copies" $step_loads "lane dividers" $sync_loads] {
  puts $report [format "  %-16s setup %8.1f  hold %8.1f" $label [worst max $pattern] [worst min $pattern]]
}

# Hold pads on the synchroniser's paths out
# From the early branch, the synchroniser's paths to the dividers, the data path's reset delay
# and clk_phase miss hold at FF by up to 460 ps. Hold repair at FF alone (a first run of round
# 9) padded them where they leave the synchroniser, which its paths into step and sync share,
# and those then missed setup at SS by up to 957 ps. Each miss is padded here instead at the
# input pin on its path nearest to the synchroniser whose setup slack can take the pad: about
# 2.3 times the hold it needs at FF, plus 30 ps.
set pad_cell BUFx2_ASAP7_75t_R
proc hold_paths_from {cells} {
  return [find_timing_paths -path_delay min -from $cells -group_path_count 2000 -endpoint_path_count 1 -slack_max 10]
}
set reset_pads 0
set reset_points {}
set padded_ends 0
# An endpoint by name, a port or a pin
proc end_object {name} {
  set port [get_ports -quiet $name]
  return [expr {$port ne "" ? $port : [get_pins $name]}]
}
# Worst FF hold slack at an endpoint, over every path into it
proc end_hold {name} {
  set paths [find_timing_paths -path_delay min -to [end_object $name]]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}
# Each search frees the path ends of the one before, so the ends are named first.
set ends [lmap path [hold_paths_from [get_cells u_reset_clock.stage_*]] {
  get_full_name [get_property $path endpoint]
}]
foreach end $ends {
  set paths [find_timing_paths -path_delay min -from [get_cells u_reset_clock.stage_*] -to [end_object $end]]
  if {![llength $paths] || [set slack [get_property [lindex $paths 0] slack]] >= 10.0} {
    continue
  }
  set need [expr {10.0 - $slack}]
  set chosen ""
  set best ""
  set best_setup -1e9
  set path_pins [lmap point [get_property [lindex $paths 0] points] {get_property $point pin}]
  foreach pin $path_pins {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    # A register's data pin counts (the reset delay's first stage has only this path), its
    # clock pin does not
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup >= 2.3 * $need + 30.0} {
      set chosen $pin
      break
    }
    if {$setup > $best_setup} {
      set best $pin
      set best_setup $setup
    }
  }
  if {$chosen eq ""} {
    set chosen $best
  }
  if {$chosen eq ""} {
    error "eco: no pin to pad on the hold path to $end"
  }
  set name [get_full_name $chosen]
  lappend reset_points $name
  incr padded_ends
  set count 0
  while {[end_hold $end] < 10.0 && [get_property [get_pins $name] slack_max] > 30.0} {
    if {$count >= 80} {
      error "eco: 80 pads at $name and hold at $end is still short"
    }
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins [list $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
      -buffer_name hold_reset_${reset_pads}_ -net_name hold_reset_net_${reset_pads}_
    lappend pads [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]]
    incr reset_pads
    incr count
  }
  puts $report [format "%s: hold %.1f ps needed %.1f more; %d pads at %s, now hold %.1f, setup there %.1f" $end \
    $slack $need $count $name [end_hold $end] [get_property [get_pins $name] slack_max]]
}
puts $report "$reset_pads pads on the synchroniser's paths out, for $padded_ends endpoints"
set still [hold_paths_from [get_cells u_reset_clock.stage_*]]
puts $report "[llength $still] of its paths still under 10 ps of FF hold"
if {[llength $pads]} {
  set_dont_touch [get_cells $pads]
}
puts $report "after the pads"
foreach {label pattern} [list "clock generator" $generator_pins "reset copies" $step_loads "lane dividers" $sync_loads] {
  puts $report [format "  %-16s setup %8.1f  hold %8.1f" $label [worst max $pattern] [worst min $pattern]]
}

# Slew repair
# Setup repair waits for round 9 at SS alone. With both corners loaded, a divided clock's
# latency at FF takes SS delays up to its divider, and repair_timing here (a first run) chased
# setup misses that SS alone does not have, ended at -211.4 ps and sped up the AXI inputs,
# whose shift hold at SS fell from -14.9 to -33.4 ps.
repair_design -slew_margin 10
puts $report "after repair"
foreach {label pattern} [list "clock generator" $generator_pins "reset copies" $step_loads "lane dividers" $sync_loads] {
  puts $report [format "  %-16s setup %8.1f  hold %8.1f" $label [worst max $pattern] [worst min $pattern]]
}
puts $report "(the merged and new nets have no wire parasitics until the routing round)"
# Held only through repair: global_connect skips a cell marked so
if {[llength $pads]} {
  unset_dont_touch [get_cells $pads]
}

set changed [eco_finish $report]
close $report
puts "eco: [llength $removed] hold buffers removed, [llength $pads] pads, $changed cells new or resized"
