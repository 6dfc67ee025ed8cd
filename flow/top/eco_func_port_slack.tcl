# Functional setup slack at SS of every output port, for the shift-output round
# (eco_shift_outputs.tcl), which pads shift-mode output hold misses only where this slack allows.
# Runs in a session of its own, since the two modes' constraints can't be loaded in one session.
# Writes one line a port: its name and its setup slack in ps, or "none" where no constrained
# path reaches it.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set ports [get_ports -quiet * -filter "direction == output"]
if {![llength $ports]} {
  error "eco: no output port found"
}
set fh [open $::env(ECO_FUNC_SLACK) w]
foreach port $ports {
  set value [get_property $port slack_max]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    set value none
  }
  puts $fh "[get_full_name $port] $value"
}
close $fh
puts "eco: functional setup slack of [llength $ports] output ports written"
