# Top ECO rounds 12 and 20: the top routed again from its global route, with the cells of the
# rounds before
#
# Rounds 1 to 11 leave 3,600 nets or so without wires (run 16). Routed into the kept wires of the
# rest (eco_route_open.tcl, run 16's first round 12), they came down from 43,095 violations to
# about 3,400 in nine passes and then stood there: the incremental global route of a session that
# starts from a routed database gives an open net no guide, and that script's M1 to M3 boxes over
# the pin spans of 2,086 longer nets crowd the lower layers. Here every signal and clock wire is
# removed, the whole top is routed globally as in its global-route stage, and the detailed router
# routes it from there, as the top's first detailed route did (39 minutes to zero violations in
# run 16). The nets that the rounds did not touch get new wires too, so the figures of the rounds'
# sessions, read on the old wires, hold only as far as the new ones are like them; the sign-off
# run reads the result. Rounds 13 to 18 therefore repeat the clock, balancing, hold, setup and
# shift-input rounds on round 12's extracted wires, round 19 pads shift-mode output hold, and
# round 20 runs this script again. In run 17, routing only the nets of rounds 13 to 19 into round
# 12's wires (eco_route_open.tcl, in the history at commit 7042c45) stopped on DRT-1231 in its
# third pass, and round 20 with this script reached zero violations in 44 minutes.

source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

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

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: wires of $removed nets removed"

# Global route, as in the global-route stage
pin_access
set routed [catch {tee -variable route_messages \
  {global_route -verbose -congestion_report_file $reports/eco_round${round}_congestion.rpt}} route_error]
set overflow -1
regexp -line {^Total\s.*\s(\d+)\s*$} $route_messages -> overflow
puts "top: round $round global route overflow $overflow"
if {$routed} {
  error "eco: round $round's global route overflows, so detailed routing is not started: $route_error"
}

# Detailed route on 12 threads, as the top's first route
set_thread_count 12
detailed_route -output_drc $reports/eco_round${round}_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
puts "top: [detailed_route_num_drvs] violations after ECO round $round's detailed route"
global_connect
write_db $::env(ECO_OUTPUT)

set left [unrouted_nets $block]
if {[llength $left]} {
  error "eco: [llength $left] nets still without wires, the first [[lindex $left 0] getName]"
}
