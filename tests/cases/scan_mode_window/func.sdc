# Small case, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_gen.u_clk_h_mux.u_cell/Y]
create_generated_clock -name lane_h_0 -source [get_ports clk_core] -divide_by 2 [get_pins u_divider_0.u_lane_h_mux.u_cell/Y]
create_generated_clock -name lane_q_0 -source [get_ports clk_core] -divide_by 4 [get_pins u_divider_0.u_lane_q_mux.u_cell/Y]
set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 48 [get_clocks {clk_h lane_h_0}]
set_clock_uncertainty -setup 96 [get_clocks lane_q_0]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# modes
set_case_analysis 0 [get_ports scan_mode]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk_core -max 320 [get_ports in_data]
set_input_delay -clock clk_core -min 0 [get_ports in_data]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 80 [get_ports {scan_clk scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_clk scan_mode}]
set_output_delay -clock clk_h -max 880 [get_ports out_data]
set_output_delay -clock clk_h -min 0 [get_ports out_data]
