# Lane settings by stage

# Floorplan
# The lanes stand in a 100 um row of the top, so the height is fixed and the
# width follows from the cell area at the specification's 52%.
set core_utilization 0.52
set die_height 100.0
set core_margin_x 1.08
set core_margin_y 1.08
set pin_layers {M4 M5}
# Three M5 tracks between pins spread each group over most of its span
set pin_spacing 0.144

# Pin groups: edge, span as fractions of the edge from its west end, order, ports.
# Record pins go out field by field, in the order of the top's record pins.
# The clock pins sit under the lane's divider in the top's north band, with
# each reset beside its clock.
set pin_groups {
  bottom 0.00 0.58 ordered {rec_instrument* rec_order_ref* rec_price* rec_quantity* rec_header* rec_valid rec_credit}
  bottom 0.60 1.00 free {wr_*}
  top 0.00 0.42 free {tpl_*}
  top 0.44 0.56 ordered {reset_core clk_core reset_h lane_h lane_q reset_q reset_credit}
  top 0.58 1.00 free {cnt_* scan_*}
}
set tap_distance 25

# Power grid
set supply_pin_layer M6

# Placement
set routing_layers {M2 M6}
set clock_routing_layers {M4 M6}
set placement_density 0.62

# Scan
# The lane has no synchronizer or divider flop, so every flop is scanned.
set scan_chain_count 4
set scan_first_port 0
set scan_excluded {}
