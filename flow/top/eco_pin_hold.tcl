# Hold slack of listed pins, for the threshold-voltage round (eco_vt_setup.tcl), from a session
# of its own on that round's input and extraction
#
# ECO_PIN_MODE names the constraints and corners:
#   func   functional mode at FF alone (with SS loaded as well, a divided clock would take the
#          slow corner's latency up to its divider at FF);
#   shift  shift mode at SS and FF (one clock, scan_clk, so the corners may share a session).
# Reads one pin name a line from ECO_PINS and writes one line a pin to ECO_PIN_HOLD: its name and
# its worst hold slack in ps, or "none" where no constrained path passes it.

set mode $::env(ECO_PIN_MODE)
switch $mode {
  func {
    set corners {FF}
    set sdc_file flow/top/func.sdc
  }
  shift {
    set corners {SS FF}
    set sdc_file flow/top/shift.sdc
  }
  default {
    error "eco: ECO_PIN_MODE is $mode, not func or shift"
  }
}
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  # As in the flow's repair rounds, the scan inputs' paths are timed in functional mode too
  unset_case_analysis [get_ports scan_en]
}

set fh [open $::env(ECO_PINS)]
set names [split [string trim [read $fh]] \n]
close $fh
if {![llength $names]} {
  error "eco: no pin listed in $::env(ECO_PINS)"
}
set out [open $::env(ECO_PIN_HOLD) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: listed pin $name is not in the design"
  }
  set value [get_property $pin slack_min]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    set value none
  }
  puts $out "$name $value"
}
close $out
puts "eco: $mode hold slack of [llength $names] pins written"
