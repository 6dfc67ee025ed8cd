# Hold check of proposed threshold-voltage swaps, for the threshold-voltage round
# (eco_vt_setup.tcl), in a session of its own on the round's current database and extraction
#
# ECO_PIN_MODE names the constraints and corners:
#   func   functional mode at FF alone (with SS loaded as well, a divided clock would take the
#          slow corner's latency up to its divider at FF);
#   shift  shift mode at SS and FF (one clock, scan_clk, so the corners may share a session).
# Reads one proposed swap a line from ECO_SWAPS, in the order the round proposes them: the
# cell's pin and the master it would take. Each swap is made here in turn, on top of
# every swap accepted before it, and kept only if the worst hold slack over the cell's pins (every
# hold path through it, or launched or captured by it) still keeps ECO_SWAP_GUARD ps; otherwise
# it is undone.
# A cell that no constrained path passes is accepted. Writes one line a proposal to
# ECO_SWAP_RESULT: the pin, the master, the hold slack there before and after (ps, or "none")
# and "accepted" or "rejected".
#
# Run 20's round 22 read each cell's hold slack once, before any swap, and swapped every cell
# whose reading kept the guard: the 40 hold pads on the path into u_clock_gen.step each read
# +21.3 ps at FF and all were swapped, and sign-off read that path's hold at -42.8 ps. Here the
# slack after each swap counts every swap before it.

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
set guard $::env(ECO_SWAP_GUARD)
if {![string is double -strict $guard]} {
  error "eco: ECO_SWAP_GUARD is $guard, not a number"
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

set db [ord::get_db]
# The worst hold slack over every pin of the cell that owns a pin: for a logic cell that is the
# paths through it; for a register, those it launches and those it captures at D, SI and SE.
proc pin_hold {pin} {
  set worst none
  foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
    set value [get_property $cell_pin slack_min]
    if {[string is double -strict $value] && abs($value) < 1e6 \
        && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

set fh [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $fh]] \n]
close $fh
if {![llength $lines] || [lindex $lines 0] eq ""} {
  error "eco: no swap listed in $::env(ECO_SWAPS)"
}
set out [open $::env(ECO_SWAP_RESULT) w]
set accepted 0
foreach line $lines {
  if {[llength $line] != 2} {
    error "eco: unparsed line in $::env(ECO_SWAPS): $line"
  }
  lassign $line name master_name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco: listed pin $name is not in the design"
  }
  set twin [$db findMaster $master_name]
  if {$twin eq "NULL"} {
    error "eco: listed master $master_name is not in the libraries"
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set old [$inst getMaster]
  set before [pin_hold $pin]
  $inst swapMaster $twin
  set after [pin_hold $pin]
  if {$after eq "none" || $after >= $guard} {
    set verdict accepted
    incr accepted
  } else {
    $inst swapMaster $old
    set verdict rejected
  }
  puts $out [list $name $master_name $before $after $verdict]
}
close $out
puts "eco: $mode hold check of [llength $lines] swaps, $accepted accepted"
