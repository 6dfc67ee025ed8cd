# Floorplan and scan targets of the top, from the specification

set target(settings) flow/top/settings.tcl
set target(die_width) {640.0 700.0}
set target(die_height) {220.0 232.0}
set target(utilization) {0.35 0.60}
set target(pin_sides) {
  bottom {in_* rec_*}
  top {clk_core scan_clk rst_* clk_phase axi_* scan_*}
}
set target(routing_layers) {M2 M7}
set target(supply_layer) M7
set target(macro_orientations) {R0 MY}
set target(macro_halo) 1.08
set target(scan_chains) 4
set target(scan_first_port) 32
set target(scan_excluded) {u_clock_gen.* u_divider_* u_reset_*}
set target(synchronizer_first_stages) {u_reset_*stage_first*}

# Final layout, held by check_physical: SLVT share of the top's own cells, the
# cell estimate, of which the count may reach twice, and the channels between lanes
set target(slvt_share) 0.28
set target(cell_estimate) 15000
set target(channel_width) 12.0
