# Top ECO round 3: hold at FF alone on extracted parasitics, then routing of every changed net

set corners {FF}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/common/estimates.tcl
read_spef $::env(ECO_SPEF)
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

set block [ord::get_db_block]
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# Nets that round 2 left without wires
# Reconnecting a load marks the net for the incremental global route.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
  incr unrouted
}
puts "eco: $unrouted nets without wires from round 2"

# Hold
repair_timing -hold -hold_margin 10

# Legalise and reroute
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

# Access points again for every pin
# The cells that the ECO rounds placed beside unmoved ones can cover the access points those
# kept from the first route. The detailed router then stopped in its second pass on a scan pin
# with no access point (DRT-1231) and wrote nothing.
pin_access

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
puts "eco: [llength $changed] cells new or resized, [llength $nets] nets routed again"
global_route -end_incremental
# The router can stop on a pin that it finds without an access point (DRT-1231). Run 15's round 1
# stopped so in its third pass on u_write_bus.u_bus_stop_6.wr_data[113]/SI, an untouched flop's
# scan input, after run 12's round 1 had routed the same script clean. Access points
# were computed above. On that stop the wires of the net named are destroyed, the
# net gets new guides, and the route starts again, up to four times, as in round 4's script.
set_thread_count 8
set route [list detailed_route -output_drc $reports/eco_round${round}_drc.rpt -verbose 1]
set attempt 0
while {[catch {tee -variable output $route} message]} {
  incr attempt
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error "eco: detailed route stopped: $message"
  }
  puts "eco: route attempt $attempt stopped on $pin"
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    # the router's message escapes the brackets of a bus bit
    set iterm [$block findITerm [string map {\\ {}} $pin]]
  }
  if {$iterm eq "NULL"} {
    error "eco: pin $pin, named by the router, is not found in the database"
  }
  set net [$iterm getNet]
  global_route -start_incremental
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set last [lindex [$net getITerms] end]
  $last disconnect
  $last connect $net
  puts "eco: wires of [$net getName] destroyed (pin $pin without access point)"
  global_route -end_incremental
}
puts "top: [detailed_route_num_drvs] violations after ECO round $round's detailed route"
global_connect
write_db $::env(ECO_OUTPUT)
