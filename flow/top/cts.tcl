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

proc clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Branches
# The core clock splits after its bypass mux. The lane branch clocks the lanes' clk_core pins
# and the nine dividers, so that the divided clocks leave their muxes at about the time the core
# clock reaches the lane pins, and the clock generator's own branch its clk_h register and the
# phase registers that feed the dividers. The register branch clocks the top's own registers and
# the SRAMs, and clk_h its registers and SRAMs; the balancing stage delays their roots to the lane
# flops' arrival, since most of their paths start or end inside a lane. The generator's step and
# clk_phase registers stay on the early branch with the other phase registers: on the register
# branch, hold repair into them put its buffers on the phase counter's own nets, which the
# dividers' sync register needs for setup, and gave up at -286 ps.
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

# Roots in the north band
# The core mux is an AO22x2, so it drives two buffers only: the lane branch's root over the middle
# of the lane row, and a small buffer beside the mux for the register branch's root and the clock
# generator's registers. The balancing stage delays the lane branch and the register branch each
# at its own root. The clk_h root stands beside its own mux.
lassign [[$block findInst u_clock_gen.u_core_mux.u_cell] getLocation] mux_x mux_y
set mux_x [ord::dbu_to_microns $mux_x]
set mux_y [ord::dbu_to_microns $mux_y]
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

set mux_net $core_net
set lane_root_net [clock_buffer BUFx24_ASAP7_75t_SL clock_lane_root $mux_net [span_x $lanes] $tree_y]
set core_net [clock_buffer BUFx12f_ASAP7_75t_SL clock_core_driver $mux_net $mux_x [expr {$mux_y + 0.54}]]
move_loads $generator_pins $core_net
move_loads $register_pins [clock_buffer BUFx24_ASAP7_75t_SL clock_register_root $core_net $mux_x [expr {$mux_y + 1.08}]]
lassign [[$block findInst u_clock_gen.u_clk_h_mux.u_cell] getLocation] clk_h_x clk_h_y
move_loads $clk_h_pins [clock_buffer BUFx24_ASAP7_75t_SL clock_h_root $clk_h_net \
  [ord::dbu_to_microns $clk_h_x] [expr {[ord::dbu_to_microns $clk_h_y] + 1.62}]]

# The lane branch is built after the other trees, since the tree builder's long-wire repair
# would add buffers to it. Its loads are off the clock until then.
foreach iterm [clock_loads $mux_net] {
  set name [[$iterm getInst] getName]
  if {[[[$iterm getInst] getMaster] getName] eq "mdp_lane" || [string match u_divider_* $name]} {
    $iterm disconnect
  }
}

# Trees
# The tree builder clocks the SRAMs on a tree of their own, ahead of the registers, and the
# balancing stage delays each SRAM clock pin to the registers' arrival.
proc root_net {buffer} {
  return [[[[ord::get_db_block] findInst $buffer] findITerm Y] getNet]
}
set tree_nets [lmap buffer {clock_register_root clock_h_root} {[root_net $buffer] getName}]
# Large buffers 80 um apart keep the register tree to six or seven levels across the die, where
# the defaults gave ten or eleven. Clusters of 25 sinks over 60 um gave routed leaf wires of up to
# 190 ps slew at TT against the 60 ps limit, so the leaves are kept to 12 sinks within 30 um. The
# buffers are SLVT, which takes about 50 ps off the levels that this adds.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -clk_nets $tree_nets -distance_between_buffers 80 \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -repair_clock_nets

# Lane branch, an H-tree by hand
# The lanes stand at equal pitch, so a binary tree over them in the north band has the same
# wire length to every lane. Each leaf clocks its lane's clk_core pin and the four registers
# of the lane's divider. The divided clocks reach the lane pins a register and a mux after the
# leaf, so the branch is built from SLVT buffers, to bring the lane pins near the lanes' 280 ps
# source latency.
proc lane_tree {group driver_net level} {
  global tree_y
  set name clock_lane_[join [lmap lane $group {regsub {^u_lane_} [$lane getName] {}}] ""]
  if {[llength $group] == 1} {
    set lane [lindex $group 0]
    set net [clock_buffer BUFx12_ASAP7_75t_SL $name $driver_net [lane_x $lane] $tree_y]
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
  set cell [expr {$level < 2 ? "BUFx24_ASAP7_75t_SL" : "BUFx16f_ASAP7_75t_SL"}]
  set net [clock_buffer $cell $name $driver_net [span_x $group] $tree_y]
  set half [expr {[llength $group] / 2}]
  lane_tree [lrange $group 0 [expr {$half - 1}]] $net [expr {$level + 1}]
  lane_tree [lrange $group $half end] $net [expr {$level + 1}]
}
lane_tree [lrange $lanes 0 3] $lane_root_net 1
lane_tree [lrange $lanes 4 7] $lane_root_net 1
global_connect

detailed_placement
check_placement
global_connect
write_db $::env(TOP_BUILD)/cts_trees.odb
