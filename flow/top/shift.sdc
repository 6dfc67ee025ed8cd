# lakeshore_mdp, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# Shift mode: the bypass muxes put scan_clk on every clock pin and the dividers stand still.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# chains, with the tester's strobe at 30% of the period on either side
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports are held still while shifting. They get the same strobe so that every
# input and output has a delay.
set functional_inputs [get_ports {clk_core in_* rec_credit[*] axi_*} -filter "direction == input"]
set_input_delay {*}$scan_outside -max 3000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set functional_outputs [get_ports {clk_phase in_* rec_* axi_*} -filter "direction == output"]
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs

# resets
set resets [get_ports {rst_n rst_core_n rst_cfg_n}]
set_input_delay -clock scan_clk 0 $resets
# The resets are asynchronous at the port and reach only the synchronisers' first stages here,
# since scan_mode holds every synchronised reset low. They keep the functional bound, counted
# from the clock edge at the port as in functional mode.
set_max_delay 800 -ignore_clock_latency -from $resets
# Asynchronous inputs, as above: no hold relation to any clock.
set_false_path -hold -from $resets
