# Lane slew round $ECO_ROUND on the routed database, on parasitics extracted from the round before

set corners {SS TT FF}
source flow/common/kit.tcl
source flow/lane/settings.tcl
set round $::env(ECO_ROUND)
read_db build/lane/eco[expr {$round - 1}].odb
source flow/common/estimates.tcl
foreach corner $corners {
  read_spef -corner $corner build/lane/eco/round$round.spef
}

set sdc_file flow/lane/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

file mkdir build/lane/reports
set report_file build/lane/reports/eco_round$round.rpt
source flow/common/timing_report.tcl

# Nets with load pins near the slew limit
# repair_design estimates a net's wires itself and reads these drivers within the limit, while
# the routed trees (200 vias on some select nets) give up to 260 ps more at the far loads. So
# the load pins are found here on the extracted parasitics, with a 10% margin.
set block [ord::get_db_block]
set slew_limit [sta::max_slew_check_limit]
set slew_threshold [expr {0.9 * $slew_limit}]
set upsize_threshold [expr {0.8 * $slew_limit}]
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $slew_threshold} {
    lappend slow_nets [get_net -of_objects $pin]
  }
}
set slow_nets [lsort -unique $slow_nets]
puts "eco: [llength $slow_nets] nets with loads over [format %.0f $slew_threshold] ps"

remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental

# Upsize or split
# A stronger driver is kept only where every load and its own input then stay under 80% of the
# limit, because its nets are routed again. Otherwise the loads that the wire reaches late, those
# with a slew above the midpoint between the driver's and the worst load's, go behind a new
# buffer at their centroid.
set buffer_cell BUFx6f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set report [open $report_file a]
puts $report "\nslew round: net, driver, loads over [format %.0f $slew_threshold] ps, action"
foreach net $slow_nets {
  set name [get_full_name $net]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads [list $pin [get_property $pin slew_max]]
    }
  }
  if {$driver eq ""} {
    error "eco: $name has no driving cell"
  }
  set driver_inst [get_full_name [get_cells -of_objects $driver]]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  set over 0
  set worst 0.0
  foreach load $loads {
    set slew [lindex $load 1]
    if {$slew > $slew_threshold} {
      incr over
    }
    set worst [expr {max($worst, $slew)}]
  }

  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $driver_cell -> strength flavour] && $strength < 12} {
    replace_cell $driver_inst BUFx12f_ASAP7_75t_$flavour
    set upsized_worst 0.0
    foreach pin [concat [lsearch -all -inline -index 0 -subindices $loads *] \
        [get_pins -of_objects [get_cells $driver_inst] -filter "direction == input"]] {
      set upsized_worst [expr {max($upsized_worst, [get_property $pin slew_max])}]
    }
    if {$upsized_worst <= $upsize_threshold} {
      puts $report [format "%-12s %-24s %3d of %3d  worst %.0f ps, upsized to BUFx12f (%.0f ps)" \
        $name $driver_cell $over [llength $loads] $worst $upsized_worst]
      continue
    }
    replace_cell $driver_inst $driver_cell
  }

  set split [expr {([get_property $driver slew_max] + $worst) / 2}]
  set far_pins {}
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign $load pin slew
    if {$slew > $split} {
      lappend far_pins $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
  }
  if {$far_pins eq ""} {
    error "eco: no load of $name lies beyond the driver's slew"
  }
  set x [expr {$x / [llength $far_pins] / $dbu}]
  set y [expr {$y / [llength $far_pins] / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $far_pins -location [list $x $y] \
    -buffer_name slew_buffer -net_name slew_net
  puts $report [format "%-12s %-24s %3d of %3d  worst %.0f ps, %d loads over %.0f ps behind a buffer at %.1f %.1f" \
    $name $driver_cell $over [llength $loads] $worst [llength $far_pins] $split $x $y]
}
close $report

# Legalise and reroute
# Cells that were there before stay where they are, so only new and resized cells move and
# only their nets are routed again.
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
detailed_route -output_drc build/lane/reports/eco_round${round}_drc.rpt -verbose 1
puts "lane: [detailed_route_num_drvs] violations after the ECO's detailed route"

# Fill
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db build/lane/eco$round.odb
