# SDF of the routed top at one corner, and the cells that the divided clocks depend on (openroad)

set corners [list $::env(SDF_CORNER)]
source flow/top/views.tcl
set_thread_count 2
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Functional constraints for the port drivers and loads, with scan_mode and scan_en free
# The case analysis on them would leave the bypass muxes' scan arcs without delays.
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_mode scan_en}]
set_propagated_clock [all_clocks]

write_sdf -divider / -digits 4 -no_timestamp $::env(SDF_OUTPUT)

# Fan-in cone of the probed clocks and clk_phase, through every cell input
# get_fanin stops at register clock pins, so the cone is traced net by net. Only its cells and the
# wires into them are annotated, because Icarus looks up each SDF instance by a linear search of
# the top's 45,000 cells.
set queue [get_pins {u_lane_*/lane_h u_lane_*/lane_q u_lane_*/clk_core \
  u_clock_gen.u_clk_h_mux.u_cell/A1 u_clock_gen.u_clk_h_mux.u_cell/A2 \
  u_clock_gen.u_clk_h_mux.u_cell/B1 u_clock_gen.u_clk_h_mux.u_cell/B2 \
  u_clock_gen.u_core_mux.u_cell/A1 u_clock_gen.u_core_mux.u_cell/A2 \
  u_clock_gen.u_core_mux.u_cell/B1 u_clock_gen.u_core_mux.u_cell/B2}]
if {[llength $queue] != 32} {
  error "sdf: found [llength $queue] probe pins, expected 32"
}
set cone [dict create u_clock_gen.u_clk_h_mux.u_cell AO22x2_ASAP7_75t_L u_clock_gen.u_core_mux.u_cell AO22x2_ASAP7_75t_L]
set clk_phase_net [get_nets clk_phase]
lappend queue {*}[get_pins -of_objects $clk_phase_net -filter "direction == output"]
set seen [dict create]
while {[llength $queue]} {
  set pin [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $cone $name]} {
      continue
    }
    dict set cone $name [get_property $cell ref_name]
    lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
  }
}
set channel [open $::env(SDF_OUTPUT).cone w]
dict for {name type} $cone {
  puts $channel "$name $type"
}
close $channel
puts "sdf: $::env(SDF_OUTPUT) written at $::env(SDF_CORNER), [dict size $cone] cells in the cone"
