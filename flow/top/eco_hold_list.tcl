# Hold misses that the post-route round (eco_post_route.tcl) can't see in its own session, listed
# from a session of their own on the round's input and extraction
#
# ECO_LIST_MODE names the list:
#   shift    shift mode at SS and FF (one clock, scan_clk, so the corners may share a session):
#            every endpoint whose hold misses the margin at either corner;
#   divided  functional mode at FF alone: every endpoint whose worst hold path a divided clock
#            launches or captures, and the clk_phase port. With SS loaded beside FF, a divided
#            clock takes the slow corner's latency up to its divider at FF as well, so the
#            post-route round, which loads both, leaves these paths out of its own repair.
# Writes one line an endpoint to ECO_HOLD_LIST: the pin or port, its worst hold slack in ps, and
# the clocks that launch and capture that path.

set mode $::env(ECO_LIST_MODE)
switch $mode {
  shift {
    set corners {SS FF}
    set sdc_file flow/top/shift.sdc
  }
  divided {
    set corners {FF}
    set sdc_file flow/top/func.sdc
  }
  default {
    error "eco: ECO_LIST_MODE is $mode, not shift or divided"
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

set divided [get_clocks -quiet {clk_h lane_h_* lane_q_*}]
if {$mode eq "divided" && [llength $divided] != 17} {
  error "eco: [llength $divided] divided clocks found, against clk_h and sixteen lane clocks"
}
set divided_names {}
foreach clock $divided {
  lappend divided_names [get_full_name $clock]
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
  if {$mode eq "divided" && $name ne "clk_phase" \
      && $launch ni $divided_names && $capture ni $divided_names} {
    continue
  }
  puts $fh [list $name [format %.2f $slack] $launch $capture]
  incr count
}
close $fh
puts "eco: $count $mode hold endpoints under $margin ps written, of [llength $paths] under it"
