# Lane detailed route

set corners {SS}
source flow/common/kit.tcl
source flow/lane/settings.tcl
set_thread_count 8
read_db build/lane/global_route.odb

file mkdir build/lane/reports
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
detailed_route -output_drc build/lane/reports/route_drc.rpt -drc_report_iter_step 5 -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "lane: $violations violations after detailed route"

# A dirty result still goes on to the final stages, where sign-off's routing
# check lists every violation.
write_db build/lane/routed.odb
