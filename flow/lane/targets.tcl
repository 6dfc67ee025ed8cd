# Floorplan and scan targets of the lane, from the specification

set target(settings) flow/lane/settings.tcl
set target(die_width) {60.0 84.0}
set target(die_height) {100.0 100.0}
set target(utilization) {0.48 0.60}
set target(pin_sides) {
  bottom {wr_* rec_*}
  top {clk_core lane_h lane_q reset_* tpl_* cnt_* scan_*}
}
set target(routing_layers) {M2 M6}
set target(supply_layer) M6
set target(macro_orientations) {R0 MY}
set target(macro_halo) 0.0
set target(scan_chains) 4
set target(scan_first_port) 0
set target(scan_excluded) {}
set target(synchronizer_first_stages) {}

# Final layout, held by check_physical: SLVT share of the cells, and the cell
# estimate, of which the count may reach twice
set target(slvt_share) 0.28
set target(cell_estimate) 25000
