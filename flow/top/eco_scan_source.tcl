# Top ECO round 7: the lane dividers' scan bypass taken from the lane's own clock branch
#
# Round 5 gave each lane divider's bypass mux a delay chain from the scan_clk port, sized so
# that lane_h and lane_q reach the lane at the clk_core pin's arrival. Flat timing of run 13
# still missed shift hold by -94.9 ps (SS) and -61.6 ps (FF) inside the lanes, between clk_core
# and lane_q registers that the chains pass between: the three paths part at the scan_clk input
# buffer, so the 5% on-chip variation of the constraints counts over about 800 ps on each side
# and no match of the means can close it. Here the scan input of each lane divider's two muxes
# is taken from the clock net of the divider's own registers. In shift mode that net carries
# scan_clk through the core clock's bypass mux and the trunk, so the three clocks of a lane now
# part at the lane's trunk branch, the last 250 ps or so. A short chain of the trunk's own delay
# buffers ahead of each mux input matches the lane pin to the clk_core pin. The old chains and
# any buffer left without a load are removed. In functional mode scan_mode holds each mux on
# its divider register, and with scan_mode high the new source carries scan_clk, as the port
# does, so the logic function is unchanged. The clk_h mux keeps round 5's chain. The new nets
# are left without wires for the routing round.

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

source flow/top/eco_common.tcl
eco_start

proc arrival {pin kind} {
  set value [get_property [get_pins $pin] arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e5} {
    error "eco: $pin has no arrival in shift mode"
  }
  return $value
}
proc driver_inst {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Delay buffers of the trunk's kind, each placed at the pin it drives
set delay_index 0
proc delay_ahead_of {pin} {
  global delay_index block dbu
  if {$delay_index >= 200} {
    error "eco: 200 delay buffers placed and the lane clocks are still apart"
  }
  lassign [[$block findITerm $pin] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name clock_scan_${delay_index}_ -net_name clock_scan_net_${delay_index}_
  incr delay_index
}

set lane_insts [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "mdp_lane" ? [$inst getName] : [continue]}
}]]
puts $report "shift mode, SS: arrivals at each lane's pins, late (ps)"
puts $report "lane        clk_core  lane_h before  after  lane_q before  after  delay buffers  removed"
set removed_total 0
foreach lane $lane_insts {
  if {![regexp {^u_lane_(\d+)$} $lane -> index]} {
    error "eco: lane instance $lane is not named u_lane_N"
  }
  set core [arrival $lane/clk_core max]
  set row [format "%-10s %8.1f" $lane $core]
  set added 0
  set removed 0
  foreach clock {lane_h lane_q} {
    set mux [$block findInst u_divider_$index.u_${clock}_mux.u_cell]
    set register [$block findInst u_divider_$index.u_${clock}_register.u_cell]
    if {$mux eq "NULL" || $register eq "NULL"} {
      error "eco: no bypass mux or divider register for $clock of $lane"
    }
    set before_arrival [arrival $lane/$clock max]
    set branch [[$register findITerm CLK] getNet]
    set scan_pin [$mux findITerm A1]
    set old [$scan_pin getNet]
    if {$branch eq "NULL" || $old eq "NULL"} {
      error "eco: $clock of $lane has no clock or scan net"
    }
    set old_driver [[$old getFirstOutput] getInst]
    $scan_pin disconnect
    $scan_pin connect $branch
    lappend changed_nets [$branch getName]
    incr removed [llength [remove_dead_buffers $old_driver]]
    # Buffers ahead of the mux input until the lane pin is within 8 ps of clk_core, or the next
    # buffer would take it further past
    set first [$mux getName]/A1
    while {1} {
      set gap [expr {$core - [arrival $lane/$clock max]}]
      if {$gap < 8.0} {
        break
      }
      delay_ahead_of $first
      incr added
      set first [driver_inst $first]/A
      set after_gap [expr {$core - [arrival $lane/$clock max]}]
      if {$after_gap < -$gap} {
        # One buffer too many: take it off again
        set extra [$block findInst [driver_inst [$mux getName]/A1]]
        set in [[$extra findITerm A] getNet]
        set out [[$extra findITerm Y] getNet]
        [$mux findITerm A1] disconnect
        odb::dbInst_destroy $extra
        odb::dbNet_destroy $out
        [$mux findITerm A1] connect $in
        incr added -1
        break
      }
    }
    append row [format "  %8.1f %8.1f" $before_arrival [arrival $lane/$clock max]]
  }
  incr removed_total $removed
  puts $report "$row  [format %6d $added]  [format %6d $removed]"
}
set h_early {}
foreach lane $lane_insts {
  foreach clock {lane_h lane_q} {
    lappend h_early [format "%s/%s %.1f/%.1f" $lane $clock [arrival $lane/$clock min] [arrival $lane/clk_core min]]
  }
}
puts $report "\nearly arrivals, lane clock / clk_core (ps): [join $h_early {; }]"
puts $report "delay buffers added: $delay_index; round 5's buffers removed: $removed_total"
puts "eco: $delay_index delay buffers added, $removed_total removed"

set changed [eco_finish $report]
close $report
