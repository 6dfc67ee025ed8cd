# Clock latencies at which a mode's port budgets count, from a final layout that the caller has
# read with its parasitics: at the reference register that at_mean_arrival picks for each budget
# clock, and at each generated clock's source pin (writes $latency_file)

set ::clock_tree_built 1
source flow/common/read_constraints.tcl
sta::worst_slack -max

# Early and late arrival of a clock's rising edge at a pin, from the clock's ideal edge
proc arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {min max} {
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name - edge
      if {$name eq $clock && $edge eq "rise"} {
        lappend found $time
      }
    }
    if {[llength $found] != 1} {
      error "no single $side arrival of $clock at [sta::get_full_name $pin]"
    }
    lappend result [sta::time_sta_ui [lindex $found 0]]
  }
  return $result
}

# Timing takes a max path's budget from the reference pin's late arrival and a min path's from
# its early one. A generated clock's source latency is added to every delay on it as well.
set references [lsort [array names ::clock_arrival::chosen]]
if {![llength $references]} {
  error "$sdc_file sets no budget from a reference register"
}
set channel [open $latency_file w]
puts $channel "# $sdc_file at $corner: kind, clock, pin, early and late arrival from the clock's ideal edge (ps)"
foreach key $references {
  lassign [split $key ,] clock label
  puts $channel [format "reference %s %s %.1f %.1f" $clock $label {*}[arrivals $::clock_arrival::chosen($key) $clock]]
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set pin [lindex [get_property $clock sources] 0]
    puts $channel [format "source %s %s %.1f %.1f" [get_name $clock] [get_full_name $pin] {*}[arrivals $pin [get_name $clock]]]
  }
}
close $channel
