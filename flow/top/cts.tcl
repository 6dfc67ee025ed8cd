# Clock trees of lakeshore_mdp
# Balancing reads clock arrivals with the slow corner alone loaded, because a generated clock's
# latency mixes the corners when several are.
set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/placed.odb
source flow/common/estimates.tcl
set sdc_file flow/top/func.sdc
source flow/common/read_constraints.tcl

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set block [ord::get_db_block]
set db [ord::get_db]

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && [$master getName] ne "mdp_lane"}]
}

# Branches
# The core clock splits after its bypass mux. The lane branch clocks the lanes' clk_core pins,
# the clock generator and the nine dividers, so that the divided clocks leave their muxes at
# about the time the core clock reaches the lane pins. The register branch clocks the top's own
# registers and the SRAMs, and clk_h its registers and SRAMs; the balancing stage delays their
# roots to the lane flops' arrival, since most of their paths start or end inside a lane.
set core_net [[$block findITerm u_clock_gen.u_core_mux.u_cell/Y] getNet]
set clk_h_net [[$block findITerm u_clock_gen.u_clk_h_mux.u_cell/Y] getNet]
set generator_pins {}
set register_pins {}
foreach iterm [clock_loads $core_net] {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "mdp_lane" || [string match u_divider_* $name]} {
    continue
  } elseif {[string match u_clock_gen.* $name]} {
    lappend generator_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
set clk_h_pins [clock_loads $clk_h_net]
puts "cts: [llength $generator_pins] clock generator pins, [llength $register_pins] register pins, [llength $clk_h_pins] clk_h pins"

proc clock_buffer {master name driver_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# Register and clk_h roots beside their muxes, in the north band
# The mux is an AO22x2, so one small buffer beside it takes the branch roots and the clock
# generator's registers, and keeps the mux's own slew short.
lassign [[$block findInst u_clock_gen.u_core_mux.u_cell] getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
set core_net [clock_buffer BUFx12f_ASAP7_75t_L clock_core_driver $core_net $mux_x [expr {$mux_y + 0.54}]]
move_loads $generator_pins $core_net
move_loads $register_pins [clock_buffer BUFx24_ASAP7_75t_L clock_register_root $core_net $mux_x [expr {$mux_y + 1.08}]]
lassign [[$block findInst u_clock_gen.u_clk_h_mux.u_cell] getLocation] clk_h_x clk_h_y
move_loads $clk_h_pins [clock_buffer BUFx24_ASAP7_75t_L clock_h_root $clk_h_net \
  [ord::dbu_to_microns $clk_h_x] [expr {[ord::dbu_to_microns $clk_h_y] + 1.62}]]

# Lane branch, an H-tree by hand
# The lanes stand at equal pitch, so a binary tree over them in the north band has the same
# wire length to every lane. Each leaf clocks its lane's clk_core pin and the four registers
# of the lane's divider.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mdp_lane"} {
    lappend lanes [list $inst [lindex [[$inst findITerm clk_core] getAvgXY] 1]]
  }
}
set lanes [lmap entry [lsort -integer -index 1 $lanes] {lindex $entry 0}]
set tree_y [expr {[ord::dbu_to_microns [[[lindex $lanes 0] getBBox] yMax]] + 4.32}]
proc lane_x {lane} {
  return [ord::dbu_to_microns [lindex [[$lane findITerm clk_core] getAvgXY] 1]]
}
proc span_x {group} {
  return [expr {([lane_x [lindex $group 0]] + [lane_x [lindex $group end]]) / 2.0}]
}
proc lane_tree {group driver_net level} {
  global tree_y
  set name clock_lane_[join [lmap lane $group {regsub {^u_lane_} [$lane getName] {}}] ""]
  if {[llength $group] == 1} {
    set lane [lindex $group 0]
    set net [clock_buffer BUFx12_ASAP7_75t_L $name $driver_net [lane_x $lane] $tree_y]
    regexp {(\d+)$} [$lane getName] -> index
    set loads [list [$lane findITerm clk_core]]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match u_divider_$index.* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend loads $iterm
          }
        }
      }
    }
    move_loads $loads $net
    return
  }
  set cell [expr {$level < 2 ? "BUFx24_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
  set net [clock_buffer $cell $name $driver_net [span_x $group] $tree_y]
  set half [expr {[llength $group] / 2}]
  lane_tree [lrange $group 0 [expr {$half - 1}]] $net [expr {$level + 1}]
  lane_tree [lrange $group $half end] $net [expr {$level + 1}]
}
set lane_root_net [clock_buffer BUFx24_ASAP7_75t_L clock_lane_root $core_net [span_x $lanes] $tree_y]
lane_tree [lrange $lanes 0 3] $lane_root_net 1
lane_tree [lrange $lanes 4 7] $lane_root_net 1
global_connect

# SRAM clock pins leave the nets before the trees are built and join the register tree after,
# since the tree builder clocks macros on a tree of their own, well ahead of the registers.
set sram_pins {}
proc root_net {buffer} {
  return [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
}
foreach net [list [root_net clock_register_root] [root_net clock_h_root]] {
  foreach iterm [clock_loads $net] {
    if {[is_sram [$iterm getInst]]} {
      lappend sram_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}

# Trees
set tree_nets [lmap buffer {clock_register_root clock_h_root} {[root_net $buffer] getName}]
# Large buffers 80 um apart and small clusters keep the register tree to five or six levels
# across the die, where the defaults gave ten or eleven.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -clk_nets $tree_nets -distance_between_buffers 80 \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 60 -repair_clock_nets

# Each SRAM clock pin goes on the leaf net of its own tree that drives the nearest register.
proc tree_leaf_nets {net} {
  set leaves {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      lappend leaves $net
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend leaves {*}[tree_leaf_nets [$output getNet]]
    }
  }
  return [lsort -unique $leaves]
}
foreach entry $sram_pins {
  lassign $entry iterm tap
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaf_nets [$block findNet $tap]] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "cts: %s on %s, %.1f um from its driver" [iterm_name $iterm] [$best getName] [ord::dbu_to_microns $best_distance]]
}

detailed_placement
check_placement
global_connect
write_db $::env(TOP_BUILD)/cts_trees.odb
