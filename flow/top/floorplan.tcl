# Floorplan of lakeshore_mdp: south band, lane row, north band
set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(TOP_LANE_LEF)
read_verilog $::env(TOP_BUILD)/synth.v
link_design lakeshore_mdp
source flow/common/estimates.tcl
set sdc_file flow/top/func.sdc
source flow/common/read_constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054

proc rows_up {length} {
  global row_height
  return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Sizes
set lane_master [$db findMaster mdp_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set lane_band [rows_up [expr {$lane_height + 0.54}]]
set core_height [expr {$south_band + $lane_band + $north_band}]
set row_width [expr {8 * $lane_width + 7 * $channel_width + 2 * $edge_width}]

# The lanes come out narrower than planned, so the die is widened at its west end, beside the
# ingest and the FIFO, until it reaches the specification's aspect ratio.
set west_extension [expr {max(0.0, $aspect_ratio * ($core_height + 2 * $core_margin) - 2 * $core_margin - $row_width)}]
set core_width [expr {ceil(($row_width + $west_extension) / $site_width) * $site_width}]
set west_extension [expr {$core_width - $row_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_x [expr {$core_margin}]
set core_y [expr {$core_margin}]
set lane_y [expr {$core_y + $south_band + 0.27}]
set north_y [expr {$core_y + $south_band + $lane_band}]

# Lanes, west to east, channels between them
# place_macro snaps a lane to whole M5 tracks. The pitch is floored to whole tracks as well,
# because rounding each lane on its own left one channel wider than the channel width.
set track_pitch 0.048
set lane_west [expr {round(($core_x + $west_extension + $edge_width) / $track_pitch) * $track_pitch}]
set lane_pitch [expr {floor(($lane_width + $channel_width) / $track_pitch + 1e-6) * $track_pitch}]
set lanes [instances_of mdp_lane]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set lane_x($index) [expr {$lane_west + $index * $lane_pitch}]
  place_macro -macro_name [[lindex $lanes $index] getName] -location [list $lane_x($index) $lane_y] -orientation R0
}

# Ingest FIFO at the west end of the south band, pins facing east towards the framer
set fifo_gap 10.0
set fifo_x [expr {$core_x + 4.0}]
foreach sram [instances_of fakeregfile_128x64] {
  set height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
  set y [expr {$core_y + [rows_up [expr {($south_band - $height) / 2}]]}]
  place_macro -macro_name [$sram getName] -location [list $fifo_x $y] -orientation MY
  set fifo_x [expr {$fifo_x + [ord::dbu_to_microns [[$sram getMaster] getWidth]] + $fifo_gap}]
}

# Template stores
# A store's two SRAMs stand between the template pins of its two lanes, the west one mirrored,
# so that both face the store's logic in the gap between them. A store is found by the lanes
# that its read data reaches, and its low word goes west.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set store_gap 16.0
set store_y [expr {$north_y + $macro_halo}]
foreach sram [instances_of fakeram_256x64] {
  set lane_index ""
  foreach load [loads_through_buffers [[$sram findITerm {rd_out[0]}] getNet]] {
    if {[[[$load getInst] getMaster] getName] eq "mdp_lane"} {
      regexp {\[(\d+)\]} [[$load getMTerm] getName] -> bit
      set lane_index [lsearch $lanes [$load getInst]]
      set word [expr {$bit / 64}]
      break
    }
  }
  if {$lane_index eq ""} {
    error "floorplan: [$sram getName] drives no lane"
  }
  set pair [expr {$lane_index / 2}]
  set template_x {}
  foreach lane [lrange $lanes [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach iterm [$lane getITerms] {
      if {[string match tpl_* [[$iterm getMTerm] getName]]} {
        lappend template_x [lindex [$iterm getAvgXY] 1]
      }
    }
  }
  set middle [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$template_x] / [llength $template_x]}]]
  set width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
  if {$word == 0} {
    place_macro -macro_name [$sram getName] -location [list [expr {$middle - $store_gap / 2 - $width}] $store_y] -orientation MY
  } else {
    place_macro -macro_name [$sram getName] -location [list [expr {$middle + $store_gap / 2}] $store_y] -orientation R0
  }
}

# Macro keep-outs
# Each macro gets a halo, and a placement blockage over it and its halo, which the global
# placer honours as well as the legaliser.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Rows and taps
# Rows stop a halo short of every macro. Rows down to 4 um are kept, so that the lane channels
# can take buffers, and each row segment gets a tap cell at either end.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 4.0

# Room for hold buffers
# The global placer keeps a 4 um strip along each SRAM's pin edge free, so that hold buffers
# on its inputs can stand next to the pins.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mdp_lane"} {
    continue
  }
  set box [$inst getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  set y_min [ord::dbu_to_microns [$box yMin]]
  set y_max [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x_max $y_min [expr {$x_max + 4.08}] $y_max] -soft
  } else {
    create_blockage -region [list [expr {$x_min - 4.08}] $y_min $x_min $y_max] -soft
  }
}

# Pins
# South: the published order, centred, at the widest pitch of whole M5 tracks up to seven that
# fits between the core's corners. North: each lane's chains above its lane, the clock and reset
# pins at the centre with the AXI4-Lite channels on either side.
source flow/top/pin_order.tcl
set south_span [expr {$core_width - 2 * $edge_width}]
set pin_pitch [expr {min(7, floor($south_span / [llength $south_pins] / $track_pitch)) * $track_pitch}]
proc place_row {pins x y} {
  global pin_pitch track_pitch
  set x [expr {round(($x - 0.012) / $track_pitch) * $track_pitch + 0.012}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  return $x
}
place_row $south_pins [expr {$die_width / 2 - $pin_pitch * [llength $south_pins] / 2}] 0.096

set centre [expr {$die_width / 2}]
set centre_row [concat $north_axi_write_pins $north_centre_pins $north_axi_read_pins]
set centre_west [expr {$centre - $pin_pitch * ([llength $north_axi_write_pins] + [llength $north_centre_pins] / 2)}]
set centre_east [place_row $centre_row $centre_west [expr {$die_height - 0.096}]]
for {set index 0} {$index < 8} {incr index} {
  set lane [lindex $lanes $index]
  set scan_x {}
  foreach iterm [$lane getITerms] {
    if {[string match scan_* [[$iterm getMTerm] getName]]} {
      lappend scan_x [lindex [$iterm getAvgXY] 1]
    }
  }
  set width [expr {$pin_pitch * [llength $north_lane_pins($index)]}]
  set start [expr {[ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$scan_x] / [llength $scan_x]}]] - $width / 2}]
  if {$start + $width > $centre_west - 1.0 && $start < $centre_east + 1.0} {
    set start [expr {$start < $centre ? $centre_west - 1.0 - $width : $centre_east + 1.0}]
  }
  place_row $north_lane_pins($index) $start [expr {$die_height - 0.096}]
}

# Report
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] ne "mdp_lane"} {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set band_area [expr {$core_width * ($south_band + $north_band) + ($core_width - 8 * $lane_width) * $lane_band}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um, channels %.3f um, west extension %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height [expr {$lane_pitch - $lane_width}] \
  $west_extension]
puts [format "floorplan: %d cells of %.1f um2 and %.1f um2 of SRAM in %.1f um2 outside the lanes, utilization %.1f%%" \
  $cell_count $cell_area $macro_area $band_area [expr {100.0 * ($cell_area + $macro_area) / $band_area}]]

write_db $::env(TOP_BUILD)/floorplan.odb
