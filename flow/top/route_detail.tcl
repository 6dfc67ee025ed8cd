# Top detailed route

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
set_thread_count 12
read_db $::env(TOP_BUILD)/global_route.odb

file mkdir $::env(TOP_BUILD)/reports
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
detailed_route -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "top: $violations violations after detailed route"

# A dirty result still goes on to the final stages, where sign-off's routing
# check lists every violation.
write_db $::env(TOP_BUILD)/routed.odb
