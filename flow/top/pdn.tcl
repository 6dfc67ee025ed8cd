# Power grid of lakeshore_mdp
source flow/top/settings.tcl
read_db $::env(TOP_BUILD)/floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# M1 and M2 rails, M5 and M6 straps, and M7 straps over the whole die, which also carry the
# top's supply pins.
# M5 straps every 2.7 um, half the lanes' pitch. With 5.4 um, run 16's sign-off read a VSS drop
# of 2.75% against the specification's 2% at the end of a row in the channel between lanes 2
# and 3 (292.4, 68.6 um), where the row's rail runs 4.9 um past its last M2-to-M5 via beside a
# BUFx24 clock buffer. An experiment on run 16's final database, with the grid laid again and
# OpenROAD's own static analysis at default activity, read 1.31% there with 5.4 um and 0.44%
# with 2.7 um. M5 carried 8.9% of the routing demand at global route, so the denser straps
# cost little routing.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts between M6 and M7 stand closer than the deck's V6 spacing allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Lanes: their M6 supply pins join the M7 straps above them
define_pdn_grid -name lanes -macro -cells mdp_lane -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
# V6 spacing, as above.
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps across their M4 supply stripes, joined to the M6 straps above
# Below an SRAM the core grid keeps only half the halo clear. A lane channel's top row ends
# 18 nm short of the SRAM's halo, and with the full halo the core straps stopped before that
# row's rail via, which left the rail unfed.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE \
  -halo [list $macro_halo [expr {$macro_halo / 2}] $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# A via that pdngen drops or can't place leaves a rail unfed, which only sign-off's grid check
# would show, so the stage stops on either warning.
tee -variable pdn_messages {pdngen}
if {[regexp {PDN-0(195|110)} $pdn_messages]} {
  error "pdn: pdngen dropped or could not place vias (PDN-0195 or PDN-0110)"
}

write_db $::env(TOP_BUILD)/pdn.odb
