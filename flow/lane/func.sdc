# mdp_lane, functional mode (ps, fF)

# Clocks
# All three are in phase, with a common rising edge at 0.
create_clock -name clk_core -period 800 -waveform {0 400} [get_ports clk_core]
create_clock -name lane_h -period 1600 -waveform {0 800} [get_ports lane_h]
create_clock -name lane_q -period 3200 -waveform {0 1600} [get_ports lane_q]

set_clock_uncertainty -setup 24 [get_clocks clk_core]
set_clock_uncertainty -setup 48 [get_clocks lane_h]
set_clock_uncertainty -setup 96 [get_clocks lane_q]
set_clock_uncertainty -hold 8 [get_clocks {clk_core lane_h lane_q}]

# The top's trees reach the lane's clock pins at about 280 ps.
set_clock_latency -source 280 [get_clocks {clk_core lane_h lane_q}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test mode
# Capture runs in this mode with scan_en low. The flow lifts this case so
# that the shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The top buffers every lane output within about 20 um of its pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets. Each crossing of the lane boundary gets one period of its
# capture clock, shared between the top and the lane. Input delays and output
# delays below are the top's share, counted from the mean clock arrival at the
# lane's registers.
#
# | ports                  | launch   | capture  | window | top  | lane |
# |------------------------|----------|----------|--------|------|------|
# | wr_ inputs             | clk_core | clk_core |    800 |  200 |  600 |
# | wr_credit              | lane_h   | clk_core |    800 |  600 |  200 |
# | tpl_                   | clk_h    | lane_h   |   1600 | 1000 |  600 |
# | cnt_select             | clk_h    | lane_h   |   1600 |  900 |  700 |
# | cnt_data               | lane_h   | clk_h    |   1600 | 1300 |  300 |
# | rec_ outputs           | lane_q   | lane_q   |   3200 | 2600 |  600 |
# | rec_credit             | lane_q   | lane_q   |   3200 | 2600 |  600 |
# | reset_core, _h, _q     | clk_core | each     |    800 |  200 |  600 |
# | reset_credit           | lane_q   | lane_q   |   3200 |  300 | 2900 |
#
# The top's side of each row:
# - wr_: the bus stop register sits under the lane, so its clock-to-output
#   (about 60 ps at SS), some 40 um of wire and the skew between the two trees.
# - wr_credit: up to about 600 um of the south band to the framer.
# - tpl_: the template macro's clock-to-output (240 ps after derate) and the
#   run from the store pair above the lane.
# - cnt_: up to about 330 um to the AXI slave, and its read mux over eight lanes.
# - rec_: the book builder's 1600 ps beyond the top's pins, and up to 1000 ps
#   across the south band to the interleaved record pins.
# - reset pins: one datapath reset register drives reset_core, reset_h and
#   reset_q. It changes at the clk_core edge before a common rising edge, so
#   each pin is timed from clk_core into its own domain. The credit reset
#   synchronizer sits beside the lane's clock pins.
# The lane's side holds the write decode and its fanout into both slots, the
# credit and queue logic, and the reset trees. reset_credit also reaches
# rec_valid through one gate, which leaves 3200 - 96 - 2600 - 300 = 204 ps to
# cross the lane from the north edge to the south edge.

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set half_edge [at_mean_arrival lane_h]
set quarter_edge [at_mean_arrival lane_q]

# Write port
set write_inputs [get_ports -filter "direction == input" wr_*]
set_input_delay {*}$core_edge -max 200 $write_inputs
set_input_delay {*}$core_edge -min 0 $write_inputs
set_output_delay {*}$core_edge -max 600 [get_ports wr_credit]
set_output_delay {*}$core_edge -min 0 [get_ports wr_credit]

# Template port
set_input_delay {*}$half_edge -max 1000 [get_ports tpl_*]
set_input_delay {*}$half_edge -min 0 [get_ports tpl_*]

# Counter read
set_input_delay {*}$half_edge -max 900 [get_ports cnt_select*]
set_input_delay {*}$half_edge -min 0 [get_ports cnt_select*]
set_output_delay {*}$half_edge -max 1300 [get_ports cnt_data*]
set_output_delay {*}$half_edge -min 0 [get_ports cnt_data*]

# Record port
set_output_delay {*}$quarter_edge -max 2600 [get_ports -filter "direction == output" rec_*]
set_output_delay {*}$quarter_edge -min 0 [get_ports -filter "direction == output" rec_*]
set_input_delay {*}$quarter_edge -max 2600 [get_ports rec_credit]
set_input_delay {*}$quarter_edge -min 0 [get_ports rec_credit]

# Resets
set_input_delay {*}$core_edge -max 200 [get_ports {reset_core reset_h reset_q}]
set_input_delay {*}$core_edge -min 0 [get_ports {reset_core reset_h reset_q}]
set_input_delay {*}$quarter_edge -max 300 [get_ports reset_credit]
set_input_delay {*}$quarter_edge -min 0 [get_ports reset_credit]

# Scan
# The chains carry no data in this mode. They are timed against clk_core
# only so that every scan port and first scan input keeps a bound.
set_input_delay {*}$core_edge -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
