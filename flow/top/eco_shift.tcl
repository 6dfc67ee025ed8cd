# Top ECO round 5: the divided clocks' scan bypass matched to the core clock in shift mode
#
# In shift mode every bypass mux passes scan_clk. The core clock's mux feeds the whole trunk,
# and a lane's clk_core pin is reached through it, the lane branches and their balancing delays
# (about 800 ps at SS in run 12). The lane dividers' and the clk_h divider's muxes take scan_clk
# straight from its port, so lane_h and lane_q reach a lane about 670 ps before clk_core does,
# and clk_h reaches its registers before the register tree. Flat timing of run 12 read shift
# hold at -606.5 ps (SS) and -389.5 ps (FF) on 1,464 endpoints inside the lanes, where a chain
# passes between clk_core and lane_q registers. Here each mux's scan input gets a delay chain:
# a lane divider's to its lane's clk_core pin, the clk_h mux's to the register tree's mean sink.
# The mux's scan input is unused in functional mode (scan_mode is 0 there), so functional
# timing does not change. The new nets are left without wires for round 12 to route.

set corners {SS}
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    error "eco: $pin has no arrival in shift mode"
  }
  return $value
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc driver_inst {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Delay chains
# BUFx4 stages ahead of the mux's scan input, each placed at the pin it drives, until the
# measured pin is within 15 ps of its target. Each delay is read at the measured pin against
# the chain's own input, since the net ahead of a new buffer is no longer the extracted one.
set delay_index 0
proc delay_ahead_of {pin} {
  global delay_index block dbu
  if {$delay_index >= 600} {
    error "eco: 600 delay buffers placed and the shift clocks are still apart"
  }
  lassign [[$block findITerm $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name clock_shift_${delay_index}_ -net_name clock_shift_net_${delay_index}_
  incr delay_index
}
# Delays the mux input $pin until $measured (a pin behind it) is $delay later than it was
proc delay_mux_input {pin measured delay} {
  if {$delay < 15.0} {
    return 0.0
  }
  if {$delay > 900.0} {
    error "eco: $measured asks for [format %.1f $delay] ps of delay"
  }
  set start [expr {[arrival $measured] - [arrival $pin]}]
  set first $pin
  set realised 0.0
  while {$delay - $realised > 15.0} {
    delay_ahead_of $first
    set first [driver_inst $first]/A
    set realised [expr {[arrival $measured] - [arrival $first] - $start}]
  }
  return $realised
}

# Lane dividers
set lane_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mdp_lane" ? [$inst getName] : [continue]}
}]]
puts $report "shift mode, SS: arrivals at each lane's pins before and after (ps)"
puts $report "lane        clk_core   lane_h   lane_q   delay_h  delay_q   after_h  after_q"
foreach lane $lane_insts {
  if {![regexp {^u_lane_(\d+)$} $lane -> index]} {
    error "eco: lane instance $lane is not named u_lane_N"
  }
  set core [arrival $lane/clk_core]
  set row [list $lane $core]
  set delays {}
  foreach clock {lane_h lane_q} {
    set mux u_divider_$index.u_${clock}_mux.u_cell
    if {[$block findInst $mux] eq "NULL"} {
      error "eco: no bypass mux $mux for $lane"
    }
    set before_arrival [arrival $lane/$clock]
    lappend row $before_arrival
    lappend delays [delay_mux_input $mux/A1 $lane/$clock [expr {$core - $before_arrival}]]
  }
  set after [lmap clock {lane_h lane_q} {arrival $lane/$clock}]
  puts $report [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f" {*}$row {*}$delays {*}$after]
}

# clk_h
# The register tree's and the clk_h tree's sinks, found through the buffers below their roots
proc tree_sinks {root_name} {
  set sinks {}
  set queue [list [[ord::get_db_block] findInst $root_name]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend queue $load
      } elseif {![[$load getMaster] isBlock]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
proc root_named {name} {
  set matches [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp "^${name}_*(cell_*)?\$" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] \
      ? [$inst getName] : [continue]}
  }]
  if {[llength $matches] != 1} {
    error "eco: no single root buffer named $name: $matches"
  }
  return [lindex $matches 0]
}
set register_sinks [tree_sinks [root_named clock_register_root]]
set h_sinks [tree_sinks [root_named clock_h_root]]
set register_mean [mean [lmap pin $register_sinks {arrival $pin}]]
set h_mean [mean [lmap pin $h_sinks {arrival $pin}]]
set h_probe [lindex $h_sinks 0]
set h_realised [delay_mux_input u_clock_gen.u_clk_h_mux.u_cell/A1 $h_probe [expr {$register_mean - $h_mean}]]
set h_after [mean [lmap pin $h_sinks {arrival $pin}]]
puts $report [format "\nclk_h: register tree sinks %.1f ps (%d), clk_h sinks %.1f ps (%d), delay %.1f ps, after %.1f ps" \
  $register_mean [llength $register_sinks] $h_mean [llength $h_sinks] $h_realised $h_after]
puts $report "delay buffers added: $delay_index"
puts "eco: $delay_index shift delay buffers"

# Legalise: only the new buffers move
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
puts $report "[llength $changed] cells new, [llength $nets] nets left for the routing round"
close $report
puts "eco: [llength $changed] cells new, [llength $nets] nets left for the routing round"
global_connect
write_db $::env(ECO_OUTPUT)
