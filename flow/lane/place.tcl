# Lane global placement and scan chains

set corners {SS}
source flow/common/kit.tcl
source flow/lane/settings.tcl
read_db build/lane/pdn.odb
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

global_placement -timing_driven -routability_driven -density $placement_density
source flow/common/scan_stitch.tcl

# Supplies of the cells that placement added
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db build/lane/global.odb
