# Lane floorplan

set corners {SS}
source flow/common/kit.tcl
source flow/lane/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog build/lane/synth.v
link_design mdp_lane
source flow/common/estimates.tcl

# Cell area once the flops are scan flops
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [regsub {^DFFHQN(x\d)_} [$master getName] {SDFH\1_}]
  if {$scan_name ne [$master getName]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Die and core
foreach library [$db getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($cell_area / $core_utilization / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts [format "lane: cell area %.1f um2 with scan flops, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $die_width $die_height $core_width $core_height]
source $platform/openRoad/make_tracks.tcl

# Constant drivers, one per load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Pins
foreach {edge from to order patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $ports]
  }
  set span [format "%s:%.3f-%.3f" $edge [expr {$from * $die_width}] [expr {$to * $die_width}]]
  if {$order eq "ordered"} {
    set_io_pin_constraint -region $span -pin_names $names -group -order
  } else {
    set_io_pin_constraint -region $span -pin_names $names
  }
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance $pin_spacing

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# Scan flops
source flow/common/scan_swap.tcl

write_db build/lane/floorplan.odb
