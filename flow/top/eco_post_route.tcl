# Top ECO round 21: hold and slew repair on the routed top, routed in the same session into the
# wires of round 20's route, which are kept
#
# Every round before round 20 ends with its changed nets left open, and round 20 routes the
# whole top again, so the wires that sign-off reads are not the ones the rounds timed: in run 17,
# round 16 read setup at -90.9 ps and sign-off -139.1 ps, and sign-off found 193 hold misses at
# FF in functional mode and 314 in shift mode. This round works on round 20's extraction and
# routes only what it changes. It opens the incremental global route before its first edit, so
# that every net it touches is routed again globally at the end, then legalises the new cells
# with every other cell locked, removes the wires of the nets that touch a new or resized cell,
# and runs the detailed router on the database that keeps all other wires.
#
# The edits, in order:
# 1. Hold pads for the endpoints of two lists written by sessions of their own
#    (eco_hold_list.tcl): shift-mode hold misses at SS and FF, and functional hold misses at FF
#    alone. This session loads SS and FF together, which would give a divided clock the slow
#    latency up to its divider at FF as well. Pads go on the worst hold path, from the endpoint
#    pin backwards, each pin taking pads while functional setup at SS there, read here after
#    each pad, keeps 20 ps, until their delay at FF covers the miss and the margin. Run 18, which
#    padded only the endpoint pins of the shift misses and the divided clocks' misses, left 111
#    endpoints (mostly the framer counters' D pins in shift mode) short on setup.
# 2. repair_design, for the slew misses (94 pins over 320 ps at SS in run 17).
# 3. Functional hold repair at SS and FF with a 10 ps margin for what is left, on the paths
#    between undivided clocks and at endpoints whose functional setup at SS keeps 20 ps. In
#    run 18's first round 21, repair padded u_clock_gen.sync's D pin, whose setup at SS was
#    -16.7 ps on the reset path, and took it to -229.8 ps.
#
# The router can stop on a pin of an untouched net that it finds without an access point
# (DRT-1231; run 17's first round 20 stopped so on u_ingest.write_beat[46]/SE). The wires of
# that net are then removed, the net gets new guides, and the route starts again, up to four
# times. Each such pin is also written to a list beside the output, which a later run of this
# round reads first.

set corners {SS FF}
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
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl
set report [open $report_file a]
source flow/top/eco_common.tcl
eco_start
global_route -start_incremental

# 1. Hold pads from the two lists
set margin 10.0
set keep 20.0
set pad_cell BUFx2_ASAP7_75t_R
set max_pads 12
# Runs the two list sessions on a database and returns their entries, each {mode line...}
proc hold_lists {input suffix} {
  global reports round margin report
  set lists {}
  foreach mode {shift func} {
    set list_file $reports/eco_round${round}_${mode}_hold${suffix}.txt
    file delete $list_file
    exec env ECO_LIST_MODE=$mode ECO_INPUT=$input ECO_HOLD_LIST=$list_file openroad -exit -no_init \
      -threads 4 -log $::env(TOP_BUILD)/logs/eco${round}_${mode}_hold${suffix}.log \
      flow/top/eco_hold_list.tcl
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
      lappend lists [list $mode {*}$line]
      incr count
    }
    close $fh
    puts $report "$mode hold list$suffix: $count endpoints under $margin ps"
  }
  return $lists
}

proc pin_setup {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins $name]
  }
  set value [get_property $object slack_max]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}]
}
proc db_pin_name {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "eco: no database pin for $name"
  }
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc remove_pad {pad chosen} {
  global block
  set buffer [$block findInst $pad]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set load [$block findITerm $chosen]
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $load connect $input
}

set pad_index 0
set last_delay 0.0
# Pads one pin while the need lasts and its functional setup at SS keeps the amount kept.
# Returns the delay added at FF and the pads placed.
proc pad_at {point need} {
  global block dbu keep max_pads pad_cell pad_index round last_delay
  set chosen [db_pin_name $point]
  set added 0.0
  set count 0
  while {$added < $need && $count < $max_pads} {
    set db_pin [$block findITerm $chosen]
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins [list $chosen] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
      -buffer_name hold_post_${round}_${pad_index}_ -net_name hold_post_net_${round}_${pad_index}_
    incr pad_index
    set inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $point]] \
      -filter "direction == output"]]
    set pad [get_full_name $inst]
    # The pad's early delay, which FF gives in this session. A pin that no functional path
    # passes has no arrival, and the pad before it stands in.
    set delay [expr {[get_property [get_pins $pad/Y] arrival_min_rise] \
      - [get_property [get_pins $pad/A] arrival_min_rise]}]
    if {![string is double -strict $delay] || abs($delay) > 1e6} {
      if {$last_delay <= 0.0} {
        error "eco: pad $pad at $chosen has no arrival, and no pad before it gave a delay"
      }
      set delay $last_delay
    } elseif {$delay <= 0.0 || $delay > 200.0} {
      error "eco: pad $pad at $chosen reads an early delay of $delay ps"
    } else {
      set last_delay $delay
    }
    if {[pin_setup $point] < $keep} {
      remove_pad $pad $chosen
      break
    }
    incr count
    set added [expr {$added + $delay}]
  }
  return [list $added $count]
}

# Up to four iterations. The first pads the worst path of each listed endpoint; once it has,
# another path into the same endpoint can be the worst. In run 20 round 21 padded
# u_clock_gen.sync's D pin on the path from phase[0] (-81.5 ps, 98.6 ps of pads), and sign-off
# then read -32.4 ps on the path from phase[1]. Each later iteration lists again from a database
# written with the pads so far (their nets unrouted, so counted without wires) and pads what is
# left. In run 25, with two iterations, round 21 padded input C of the four-input gate before
# u_store_1.lookup_ready's D pin in the first and a gate behind another of its inputs in the
# second, and sign-off found the path through input B at -62.5 ps at FF; the D pin's own setup
# at SS keeps 15.7 ps, so the pads must go on each input's path.
set iterations 4
for {set iteration 1} {$iteration <= $iterations} {incr iteration} {
  if {$iteration == 1} {
    set lists [hold_lists $::env(ECO_INPUT) ""]
  } else {
    set padded_db $::env(TOP_BUILD)/eco/round${round}_padded.odb
    write_db $padded_db
    set lists [hold_lists $padded_db _$iteration]
    file delete $padded_db
  }
  if {![llength $lists]} {
    puts $report "\niteration $iteration: both lists are empty"
    break
  }
  puts $report "\npads, iteration $iteration"
  # The worst entry of an endpoint that stands on both lists decides its pads
  set needed [dict create]
  foreach entry $lists {
    lassign $entry mode name slack launch capture inputs
    set need [expr {$margin - $slack}]
    if {![dict exists $needed $name] || [lindex [dict get $needed $name] 0] < $need} {
      dict set needed $name [list $need $mode $slack $inputs]
    }
  }
  puts $report "\nendpoint, list, hold (ps), padded pins with their pads, pad delay at FF (ps), status"
  set unmet {}
  # Each endpoint is padded from its own pin back along its worst hold path: a pad nearer the
  # endpoint delays every path into it, one further back only the worst. In run 19, which padded
  # only the first input with setup slack for the whole need, the reset branch into clk_phase took
  # the pads and the phase_zero path was left at -57.8 ps at FF. Inputs whose setup at SS can't
  # take one pad at SS (about 28 ps) are passed over.
  foreach name [dict keys $needed] {
    lassign [dict get $needed $name] need mode slack inputs
    set left $need
    set placed {}
    foreach point [lreverse $inputs] {
      if {$left <= 0.0} {
        break
      }
      if {[pin_setup $point] < $keep + 28.0} {
        continue
      }
      lassign [pad_at $point $left] added count
      if {$count} {
        lappend placed "[db_pin_name $point]:$count"
        set left [expr {$left - $added}]
      }
    }
    set status [expr {$left <= 0.0 ? "met" : "setup"}]
    puts $report [format "%s %s %.1f  %s  %.1f  %s" $name $mode $slack [join $placed ,] \
      [expr {$need - $left}] $status]
    if {$left > 0.0} {
      lappend unmet [list $name $slack "[format %.1f [expr {$need - $left}]] ps at FF of [format %.1f $need] placed before functional setup at SS ran out along the path"]
    }
  }
  puts $report "hold pads: $pad_index"
  puts $report "endpoints not fully padded: [llength $unmet]"
  foreach entry $unmet {
    puts $report "  [lindex $entry 0] [format %.1f [lindex $entry 1]] ps ([lindex $entry 2])"
  }
  puts "eco: $pad_index hold pads from the lists, [llength $unmet] endpoints not fully padded"
}

# 2. Slew
set before [llength [$block getInsts]]
repair_design
puts $report "\nrepair_design: [expr {[llength [$block getInsts]] - $before}] cells added"

# 3. Functional hold between undivided clocks, where setup allows
set_false_path -hold -to [get_ports clk_phase]
set divided [get_clocks {clk_h lane_h_* lane_q_*}]
set_false_path -hold -from $divided
set_false_path -hold -to $divided
# The endpoints are collected first: an exception made while the path list is read leaves its
# entries dangling (run 18's second round 21 stopped on a segmentation fault there).
set tight {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set end [get_full_name [get_property $path endpoint]]
  if {[get_ports -quiet $end] eq ""} {
    lappend tight $end
  }
}
set tight [lmap end $tight {expr {[pin_setup $end] < $keep ? $end : [continue]}}]
foreach end $tight {
  set_false_path -hold -to [get_pins $end]
}
set tight [llength $tight]
puts $report "hold before repair, worst of SS and FF: [format %.1f [sta::worst_slack -min]] ps; $tight endpoints under the margin left out for their setup"
repair_timing -hold -hold_margin $margin
puts $report "hold after repair, worst of SS and FF: [format %.1f [sta::worst_slack -min]] ps"
puts $report "setup after repair, SS: [format %.1f [sta::worst_slack -max]] ps"

# Legalise the new and resized cells, with every other cell locked, and remove their nets' wires
set changed [eco_finish $report]
puts "eco: $changed cells new or resized"

# Route the changed nets into the kept wires
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}
proc destroy_wires_at {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: pin $pin, named by the router, is not found in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # Reconnecting a pin marks the net for the incremental global route
  set last [lindex [$net getITerms] end]
  $last disconnect
  $last connect $net
  puts "eco: wires of [$net getName] removed (pin $pin without access point)"
}
set noaccess_list [file rootname $::env(ECO_OUTPUT)].noaccess
if {[file exists $noaccess_list]} {
  set fh [open $noaccess_list]
  foreach pin [lsort -unique [split [string trim [read $fh]] "\n"]] {
    if {$pin ne "" && [$block findITerm $pin] ne "NULL"} {
      destroy_wires_at $block $pin
    }
  }
  close $fh
}
global_route -end_incremental -congestion_report_file $reports/eco_round${round}_congestion.rpt
set open [unrouted_nets $block]
set unguided 0
foreach net $open {
  if {![llength [$net getGuides]]} {
    incr unguided
  }
}
puts $report "\nnets without wires before the detailed route: [llength $open], [expr {[llength $open] - $unguided}] with guides"
if {$unguided} {
  error "eco: $unguided of [llength $open] open nets have no guide after the incremental global route"
}

set_thread_count 12
set route [list detailed_route -output_drc $reports/eco_round${round}_drc.rpt -verbose 1 -droute_end_iter 30]
set attempt 0
while {[catch {tee -variable output $route} message]} {
  incr attempt
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error "eco: detailed route stopped: $message"
  }
  set fh [open $noaccess_list a]
  puts $fh $pin
  close $fh
  puts $report "route attempt $attempt stopped on $pin"
  puts "eco: route attempt $attempt stopped on $pin"
  global_route -start_incremental
  destroy_wires_at $block $pin
  global_route -end_incremental
}
set violations [detailed_route_num_drvs]
puts $report "violations after the detailed route: $violations"
puts "top: $violations violations after ECO round $round's detailed route"
global_connect
write_db $::env(ECO_OUTPUT)
close $report

set left [unrouted_nets $block]
if {[llength $left]} {
  error "eco: [llength $left] nets still without wires, the first [[lindex $left 0] getName]"
}
