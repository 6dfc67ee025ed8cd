# lakeshore_mdp, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 24 [get_clocks clk_core]

# clk_h
# Defined on the bypass mux after the clk_h divider register: the tree builder stops on a clock
# created on the register's own output.
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_gen.u_clk_h_mux.u_cell/Y]
set_clock_uncertainty -setup 48 [get_clocks clk_h]

# lane_h_N and lane_q_N
foreach lane {0 1 2 3 4 5 6 7} {
  # Defined on the bypass muxes after the lane divider registers, for the same reason as clk_h.
  create_generated_clock -name lane_h_$lane -source [get_ports clk_core] -divide_by 2 [get_pins u_divider_$lane.u_lane_h_mux.u_cell/Y]
  # lane_q is the /4 output of the same divider.
  create_generated_clock -name lane_q_$lane -source [get_ports clk_core] -divide_by 4 [get_pins u_divider_$lane.u_lane_q_mux.u_cell/Y]
}
set_clock_uncertainty -setup 48 [get_clocks lane_h_*]
set_clock_uncertainty -setup 96 [get_clocks lane_q_*]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAM views exist at the typical corner only, so their delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
# Typical-only SRAM views, as above.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Functional mode: the bypass muxes pass the divided clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4 [get_ports in_ready]

# ingest, from the abutting aggregator
set core_outside [at_mean_arrival clk_core]
set ingest_inputs [get_ports {in_valid in_data[*] in_bytes[*] in_feed[*] in_sop in_eop}]
set_input_delay {*}$core_outside -max 320 $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs
set_output_delay {*}$core_outside -max 320 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# clk_phase, to neighbours that phase their own dividers, on the ingest budget
set_output_delay {*}$core_outside -max 320 [get_ports clk_phase]
set_output_delay {*}$core_outside -min 0 [get_ports clk_phase]

# records and credits, per lane on its lane_q
foreach lane {0 1 2 3 4 5 6 7} {
  set low32 [expr {32 * $lane}]
  set high32 [expr {32 * $lane + 31}]
  set low64 [expr {64 * $lane}]
  set high64 [expr {64 * $lane + 63}]
  set record_outputs [get_ports [list rec_instrument\[$high32:$low32\] rec_order_ref\[$high64:$low64\] \
    rec_price\[$high64:$low64\] rec_quantity\[$high32:$low32\] rec_header\[$high32:$low32\] rec_valid\[$lane\]]]
  set_output_delay -clock lane_q_$lane -max 1600 $record_outputs
  set_output_delay -clock lane_q_$lane -min 0 $record_outputs
  set_input_delay -clock lane_q_$lane -max 1600 [get_ports rec_credit\[$lane\]]
  set_input_delay -clock lane_q_$lane -min 0 [get_ports rec_credit\[$lane\]]
}

# AXI4-Lite, from the distant fabric
set axi_outside [at_mean_arrival clk_h]
set_input_delay {*}$axi_outside -max 880 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$axi_outside -max 880 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" axi_*]

# resets and scan
# The resets are asynchronous at the port, and scan ports carry nothing in this mode. Both get
# a tenth of the core clock, so that every port has a delay.
set quiet_inputs [get_ports {scan_clk scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -max 80 $quiet_inputs
set_input_delay {*}$core_outside -min 0 $quiet_inputs
set_output_delay {*}$core_outside -max 80 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
# rst_n asserts every domain at once and each reset is released through a synchroniser, so the
# port only needs to reach its registers within one clk_core period. Their delay counts from the
# clock edge at the port: taken from the registers' arrival, as for the other ports, it would
# spend the whole period on the clock tree under -ignore_clock_latency.
set resets [get_ports {rst_n rst_core_n rst_cfg_n}]
set_input_delay -clock clk_core -max 80 $resets
set_input_delay -clock clk_core -min 0 $resets
set_max_delay 800 -ignore_clock_latency -from $resets
# Asynchronous inputs, as above: no hold relation to any clock.
set_false_path -hold -from $resets
