# Top ECO round 4: routing of the nets that round 3 left without wires

source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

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

# Open nets
# Round 3's incremental global route gave no guide to the delay chains' nets that round 2 had
# left unrouted (349 clock nets, each within one or two sites), so they stayed open. They are
# routed here as signal nets and given back their type after.
global_route -start_incremental
set open [unrouted_nets $block]
set clock_nets {}
foreach net $open {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
    lappend clock_nets $net
  }
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $open] nets without wires, [llength $clock_nets] of them clock nets"
global_route -end_incremental

# Access points are computed again, as in round 3: without them this route stopped 20 minutes
# in on an unmoved flop's scan enable (DRT-1231).
pin_access

set_thread_count 8
detailed_route -output_drc $reports/eco_round${round}_drc.rpt -verbose 1
puts "top: [detailed_route_num_drvs] violations after ECO round $round's detailed route"
foreach net $clock_nets {
  $net setSigType CLOCK
}
global_connect
write_db $::env(ECO_OUTPUT)

set left [unrouted_nets $block]
if {[llength $left]} {
  error "eco: [llength $left] nets still without wires, the first [[lindex $left 0] getName]"
}
