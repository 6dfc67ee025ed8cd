# Functional setup slack at SS of every cell input in the fan-out of the top's functional inputs,
# for round 11, which pads shift-mode hold misses on those paths only where this slack allows.
# Runs in a session of its own, started by round 11, since the two modes' constraints can't be
# loaded in one session. Writes one line a pin: its name and its setup slack in ps, or "none"
# where no constrained path passes it.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source flow/top/eco_cone.tcl
set pins [functional_input_cone $block]
if {![llength $pins]} {
  error "eco: no cell input in the fan-out of the functional inputs"
}
set fh [open $::env(ECO_FUNC_SLACK) w]
foreach name $pins {
  set value [get_property [get_pins $name] slack_max]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    set value none
  }
  puts $fh "$name $value"
}
close $fh
puts "eco: functional setup slack of [llength $pins] pins written"
