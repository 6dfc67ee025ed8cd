# Hold misses that the post-route round (eco_post_route.tcl) can't see in its own session, listed
# from a session of their own on the round's input and extraction
#
# ECO_LIST_MODE names the list:
#   shift    shift mode at SS and FF (one clock, scan_clk, so the corners may share a session):
#            every endpoint whose hold misses the margin at either corner;
#   func     functional mode at FF alone, with the scan inputs' paths timed as in the flow's
#            repair rounds: every endpoint whose hold misses the margin. With SS loaded beside
#            FF, a divided clock takes the slow corner's latency up to its divider at FF as
#            well, so the post-route round, which loads both, can't read these itself.
# Writes one line an endpoint to ECO_HOLD_LIST: the pin or port, its worst hold slack in ps, the
# clocks that launch and capture that path, and the cell inputs along it from its start.

set mode $::env(ECO_LIST_MODE)
switch $mode {
  shift {
    set corners {SS FF}
    set sdc_file flow/top/shift.sdc
  }
  func {
    set corners {FF}
    set sdc_file flow/top/func.sdc
  }
  default {
    error "eco: ECO_LIST_MODE is $mode, not shift or func"
  }
}
set margin 10.0
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

proc clock_name {clock} {
  return [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}]
}

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin]
set fh [open $::env(ECO_HOLD_LIST) w]
set count 0
foreach path $paths {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "eco: hold slack at [get_full_name $pin] reads $slack"
  }
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set name [get_full_name $pin]
  # The first point is the launch register's clock pin, or an input port
  set inputs {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] eq "" && [get_property $pin direction] eq "input"} {
      lappend inputs [get_full_name $pin]
    }
  }
  puts $fh [list $name [format %.2f $slack] $launch $capture $inputs]
  incr count
}
close $fh
puts "eco: $count $mode hold endpoints under $margin ps written, of [llength $paths] under it"
