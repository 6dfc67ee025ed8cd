# Global placement of lakeshore_mdp, with scan flops and chains
set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/pdn.odb
source flow/common/estimates.tcl
# DFFHQNx3 is kept for the divider registers, whose simulation model changes ahead of the
# other registers at the same edge.
set_dont_use DFFHQNx3_ASAP7_75t_L
set sdc_file flow/top/func.sdc
source flow/common/read_constraints.tcl
# Shift paths are timed too, through SI, so that hold repair covers them. scan_en itself only
# changes between shift and capture, so its own paths keep their hold check alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set block [ord::get_db_block]

# Lane chains
# Lane N's chains run from scan_in[4N+k] to scan_out[4N+k] in the RTL. The lanes stitch their
# own flops, so here each lane pin is only checked against its port.
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mdp_lane"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> lane
  for {set bit 0} {$bit < 4} {incr bit} {
    set chain [expr {4 * $lane + $bit}]
    foreach {pin port} [list "scan_in\[$bit\]" "scan_in\[$chain\]" "scan_out\[$bit\]" "scan_out\[$chain\]"] {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL" || $net ne [[$block findBTerm $port] getNet]} {
        error "scan: [$inst getName]/$pin is not on $port"
      }
    }
  }
  incr lane_count
}
puts "scan: $lane_count lanes on chains 0 to [expr {4 * $lane_count - 1}]"

# Scan flops
source flow/common/scan_swap.tcl

# Constants, one tie cell for each load
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm scan_mode] getNet] getName] \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Clock dividers and lane reset synchronisers
# Each lane's divider and reset synchronisers stand above its clock and reset pins, and the clock
# generator at the centre of the north band. Their cells are found a few stages back from the
# generated clocks' sources and the lanes' reset pins, and held there through global placement
# so that the placer draws their neighbours to them. Detailed placement then settles them.
proc driver_cells {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0 || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 8} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    lappend found $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getSigType] ne "CLOCK" && [[$input getMTerm] getName] ne "CLK"} {
        lappend found {*}[driver_cells $input [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

proc gather {cells x y} {
  set index 0
  foreach inst $cells {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    $inst setLocation [ord::microns_to_dbu [expr {$x + 1.2 * $column - 2.4}]] [ord::microns_to_dbu [expr {$y + 0.54 * $row}]]
    $inst setPlacementStatus FIRM
    incr index
  }
  return $index
}

# clock generator first: the core clock mux and every generated clock that feeds no lane
set lane_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mdp_lane"} {
    set lane_top [expr {max($lane_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    set pin [$block findITerm [get_full_name $source]]
    set lane_loads [lmap load [[$pin getNet] getITerms] {
      expr {[[[$load getInst] getMaster] getName] eq "mdp_lane" ? $load : [continue]}
    }]
    if {[llength $lane_loads]} {
      continue
    }
    set source_cell [$pin getInst]
    lappend cells $source_cell
    foreach input [$source_cell getITerms] {
      if {[$input isInputSignal]} {
        lappend cells {*}[driver_cells $input 4]
      }
    }
  }
}
foreach load [[[$block findBTerm clk_core] getNet] getITerms] {
  lappend cells [$load getInst]
}
set cells [lsort -unique $cells]
set centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
puts "place: [gather $cells $centre [expr {$lane_top + 1.62}]] cells of the clock generator at the centre"
set gathered $cells

# then each lane's divider and synchronisers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mdp_lane"} {
    continue
  }
  set cells {}
  set pin_x {}
  foreach pin {lane_h lane_q reset_core reset_h reset_q reset_credit} {
    set iterm [$inst findITerm $pin]
    lappend cells {*}[driver_cells $iterm 5]
    lappend pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
  }
  set x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set cells [lsort -unique $cells]
  lappend gathered {*}$cells
  puts "place: [gather $cells $x [expr {$lane_top + 1.62}]] cells of the divider and synchronisers above [$inst getName]"
}

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
foreach inst $gathered {
  $inst setPlacementStatus PLACED
}

# Own chains, then buffers on their ports
# A chain's last QN also feeds functional logic, so its port gets a buffer of its own beside the
# flop rather than one in front of every load.
source flow/top/scan_stitch.tcl
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain $scan_first_port} {$chain < $scan_first_port + $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
    -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_buffered

  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_${chain}_buffer]
  set buffered [odb::dbNet_create $block scan_out_${chain}_buffered]
  $port disconnect
  $port connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
}

# Supplies of the cells that placement added
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $::env(TOP_BUILD)/global.odb
