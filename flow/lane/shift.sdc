# mdp_lane, scan shift mode (ps, fF)

# Clocks
# The top's bypass muxes put scan_clk on all three clock pins in this mode.
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports {clk_core lane_h lane_q}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
set_clock_latency -source 280 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test mode
# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# The top's reset synchronizers hold their outputs low while scan_mode is high.
set_case_analysis 0 [get_ports {reset_core reset_h reset_q reset_credit}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Chains
set_input_delay {*}$scan_edge -max 4000 [get_ports scan_in*]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out*]

# Functional ports
# Their registers shift while scan_en is high, so these paths only need a bound.
set functional_inputs [get_ports -filter "direction == input" {wr_* tpl_* cnt_* rec_*}]
set_input_delay {*}$scan_edge -max 4000 $functional_inputs
set_input_delay {*}$scan_edge -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {wr_* cnt_* rec_*}]
set_output_delay {*}$scan_edge -max 4000 $functional_outputs
set_output_delay {*}$scan_edge -min 0 $functional_outputs
