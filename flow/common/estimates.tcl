# Repair and parasitics settings, once the design is loaded

# Cells kept out of repair
# The platform's list, plus scan flops and clock gates, which only the scan
# and clock steps place, and the one flop that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Parasitics estimates
# Clock nets are estimated on M5 (19 ohm/um), not the platform's mix of
# layers (51 ohm/um).
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
