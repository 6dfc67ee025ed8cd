# Top settings by stage

# Floorplan
# The lane row takes the abstract's height and the two bands fixed heights: the south band is
# sized by the record and write-bus wiring, the north band by the template SRAMs. The die is as
# wide as eight lanes, seven channels and two edges.
set channel_width 12.0
set edge_width 12.0
set south_band 68.04
set north_band 56.16
set core_margin 1.08
set macro_halo 1.08
set aspect_ratio 3.0
set tap_distance 25

# Power grid
set supply_pin_layer M7

# Placement
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}
set placement_density 0.55

# Scan
# The top's own flops form chains 32 to 35. The clock generator, the lane dividers and every
# reset synchroniser stay out of them.
set scan_first_port 32
set scan_chain_count 4
set scan_excluded {u_clock_gen.* u_divider_* u_reset_*}
