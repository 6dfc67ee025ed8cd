# Lane detailed placement with repair

set corners {SS}
source flow/common/kit.tcl
source flow/lane/settings.tcl
read_db build/lane/global.odb
source flow/common/estimates.tcl

set sdc_file flow/lane/func.sdc
source flow/common/read_constraints.tcl
# Shift paths are timed too, through SI, so that hold repair covers them.
# scan_en itself only changes between shift and capture, so its own paths
# keep their hold check alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

# Port buffers
# A buffer behind every pin gives the top a small, steady pin load in the
# abstract, and each output one driver. Clock pins wait for the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design
detailed_placement

# Setup at SS, clocks still ideal
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
file mkdir build/lane/reports
set report_file build/lane/reports/placed.rpt
source flow/common/timing_report.tcl

write_db build/lane/placed.odb
