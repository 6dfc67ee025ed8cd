# Small flat case, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_generated_clock -name clk_h -source [get_ports clk_core] -divide_by 2 [get_pins r_clk_h/QN]
create_generated_clock -name lane_h_0 -source [get_ports clk_core] -divide_by 2 [get_pins r_lane_h/QN]
create_generated_clock -name lane_q_0 -source [get_ports clk_core] -divide_by 4 [get_pins r_lane_q/QN]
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

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay -clock clk_core -max 320 [get_ports in_data]
set_input_delay -clock clk_core -min 0 [get_ports in_data]
set_output_delay -clock clk_h -max 880 [get_ports out_data]
set_output_delay -clock clk_h -min 0 [get_ports out_data]
