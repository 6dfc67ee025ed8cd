# Top ECO round 1 on the routed database: clock nets and data slew, on extracted parasitics
# (run again as round 13, on round 12's new wires; added cells carry the round in their names)
#
# The changed nets are left without wires for round 12, which routes the changes of every round
# at once. Run 15's round 1 spent 31 minutes in its own detailed route before it stopped, and the
# rounds' five detailed routes of the whole top left no room to finish the top in one session.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report_file $reports/eco_round${round}.rpt
source flow/common/timing_report.tcl

source flow/top/eco_common.tcl
eco_start

# Clock nets over the slew target
# The trees were balanced on placement parasitics, and their routed wires run up to 29 ohm/um
# with vias, so nets of 100 um or more reach 460 ps at SS. Every buffer-driven clock net whose
# loads read more than 60 ps at SS (the specification's clock pin limit is 60 ps at TT) is mended
# here, before the trees are balanced again on new parasitics.
set clock_slew_limit 60.0
proc pin_location {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc load_slews {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads [list $pin [get_property $pin slew_max]]
    }
  }
  return $loads
}
proc worst_slew {loads} {
  return [tcl::mathfunc::max 0.0 {*}[lmap load $loads {lindex $load 1}]]
}

# Buffers keep out of the lanes and SRAMs: a point inside a macro moves to its nearest edge
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - 2.0}] [expr {double([$box yMin]) / $dbu - 2.0}] \
      [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMax]) / $dbu + 2.0}]]
  }
}
proc free_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

set clock_nets {}
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_property $driver clocks]] == 0} {
    continue
  }
  if {![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set loads [load_slews $net]
  if {[llength $loads] && [worst_slew $loads] > $clock_slew_limit} {
    lappend clock_nets [list $net $driver [worst_slew $loads]]
  }
}
set clock_nets [lsort -real -decreasing -index 2 $clock_nets]
set report [open $report_file a]
puts $report "\nclock nets over $clock_slew_limit ps at SS: [llength $clock_nets]"
puts $report "net, driver, loads, worst slew, action"

set buffer_index 0
proc clock_buffer {cell load_pins x y} {
  global buffer_index round
  lassign [free_point $x $y] x y
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
    -buffer_name clock_eco_${round}_${buffer_index}_ -net_name clock_eco_net_${round}_${buffer_index}_
  incr buffer_index
}

foreach entry $clock_nets {
  lassign $entry net driver worst
  set name [get_full_name $net]
  set driver_inst [get_full_name [get_cells -of_objects $driver]]
  set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
  set loads [load_slews $net]

  # A stronger driver first, the smallest that meets the target
  regexp {_ASAP7_75t_(L|R|SL)$} $driver_cell -> flavour
  set sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  regexp {^(BUFx[0-9]+f?)_} $driver_cell -> size
  set start [lsearch $sizes $size]
  set upsized ""
  if {$start >= 0} {
    foreach candidate [lrange $sizes [expr {$start + 1}] end] {
      replace_cell $driver_inst ${candidate}_ASAP7_75t_$flavour
      set upsized $candidate
      if {[worst_slew [load_slews $net]] <= $clock_slew_limit} {
        break
      }
    }
  }
  set after [worst_slew [load_slews $net]]
  if {$after <= $clock_slew_limit} {
    puts $report [format "%-48s %-22s %3d %6.1f  upsized to %s (%.1f ps)" $name $driver_cell \
      [llength $loads] $worst $upsized $after]
    continue
  }

  # Far loads behind new buffers
  # Loads over the target are grouped within 20 um of the slowest one left. Each group gets a
  # buffer at its centroid, and a repeater every 65 um of the way back to the driver.
  set far {}
  foreach load [load_slews $net] {
    if {[lindex $load 1] > $clock_slew_limit} {
      lappend far [list [lindex $load 0] [lindex $load 1] {*}[pin_location [lindex $load 0]]]
    }
  }
  set far [lsort -real -decreasing -index 1 $far]
  lassign [pin_location $driver] driver_x driver_y
  set groups 0
  while {[llength $far]} {
    lassign [lindex $far 0] seed slew seed_x seed_y
    set group {}
    set rest {}
    foreach load $far {
      lassign $load pin slew x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= 20.0} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set far $rest
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
    set pins [lmap load $group {lindex $load 0}]
    clock_buffer BUFx24_ASAP7_75t_SL $pins $x $y
    set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set repeaters [expr {int(ceil($distance / 65.0)) - 1}]
    for {set step $repeaters} {$step >= 1} {incr step -1} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set point_x [expr {$driver_x + $fraction * ($x - $driver_x)}]
      set point_y [expr {$driver_y + $fraction * ($y - $driver_y)}]
      clock_buffer BUFx16f_ASAP7_75t_SL [list [get_pins [get_full_name $last]/A]] $point_x $point_y
      set last [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $last]/A]] -filter "direction == output"]]
    }
    incr groups
  }
  puts $report [format "%-48s %-22s %3d %6.1f  %s%d groups behind new buffers" $name $driver_cell \
    [llength $loads] $worst [expr {$upsized ne "" ? "upsized to $upsized, " : ""}] $groups]
}
puts $report "clock buffers added: $buffer_index"
close $report

# Data nets
# Sign-off read 512 pins over the 320 ps limit on the routed wires, among them the write bus's
# lane-select fan-out, which repair_design reads on the extracted parasitics here.
repair_design -slew_margin 10

# Legalise
# Cells that were there before stay where they are, so only new and resized cells move, and
# their nets are left without wires for the routing round.
set report [open $report_file a]
set changed [eco_finish $report]
close $report
puts "eco: $changed cells new or resized"
