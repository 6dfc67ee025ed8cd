# Lane ECO round $ECO_ROUND on the routed database: the last setup, hold and slew misses, on
# parasitics extracted from the round before

set corners {SS FF}
source flow/common/kit.tcl
source flow/lane/settings.tcl
set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "build/lane/routed.odb" : "build/lane/eco[expr {$round - 1}].odb"}]
read_db $input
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

# Repair
# Cells that were there before stay where they are, so only new and resized cells move and
# only their nets are routed again.
set block [ord::get_db_block]
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
# Sign-off's own extraction read setup 5 ps and hold 1 ps worse than this session's, and the
# routed wires left 72 pins over the SDC's 320 ps slew limit, so slew is repaired too and both
# checks keep a margin.
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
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

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db build/lane/eco$round.odb
