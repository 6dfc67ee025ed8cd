# Clock insertion, skew and crossing match across both levels, functional mode at SS (sta)

source scripts/check_report.tcl
set ::env(CHECK_MODE) func
set ::env(CHECK_CORNER) SS
set reports [check_setting CHECK_REPORTS build/checks]

check_run "clock_insertion func SS" $reports/clock_insertion.rpt {
  source scripts/flat_design.tcl

  # The specification's limits (ps)
  set insertion_limit(core) 595.0
  set insertion_limit(divided) 714.0
  set skew_limit 100.0
  set match_limit 50.0

  set indices [lmap lane $lanes {regsub {^u_lane_} [get_full_name $lane] {}}]
  foreach name [concat clk_core clk_h [lmap index $indices {list lane_h_$index lane_q_$index}]] {
    if {[get_clocks -quiet $name] eq ""} {
      error "the constraints define no clock $name"
    }
  }

  # Late clock arrival at a register's clock pin. A generated clock's includes its source latency.
  proc clock_arrival {instance} {
    set name [get_full_name $instance]
    if {![info exists ::clock_pin_arrival($name)]} {
      set pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
      if {[llength $pins] != 1} {
        error "$name has [llength $pins] register clock pins"
      }
      set arrival [get_property [lindex $pins 0] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at [get_full_name [lindex $pins 0]]"
      }
      set ::clock_pin_arrival($name) $arrival
    }
    return $::clock_pin_arrival($name)
  }

  # Registers that make a generated clock are its source, not a sink of any tree. They and the
  # SRAMs are left out of insertion and skew, and the dividers out of the crossings too.
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set left_out {}
  foreach sram $srams {
    dict set left_out [get_full_name $sram] 1
  }
  set dividers {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach cell [get_fanin -to [get_property $clock sources] -only_cells -flat -levels 3] {
        if {[dict exists $registers [get_full_name $cell]]} {
          dict set dividers [get_full_name $cell] 1
        }
      }
    }
  }
  check_line "clock sources: [join [lsort [dict keys $dividers]] {, }]"
  check_line "arrivals: late, at SS with the constraints' derates, from the clk_core edge at the port and its driving cell"

  # Insertion at lane flops and skew per clock
  check_line [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s %7s  %s" insertion lane clock flops min_ps mean_ps \
    max_ps limit_ps spread status]
  set measured {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set all_arrivals {}
    set lane_arrivals {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set cell_name [get_full_name $cell]
      if {[dict exists $dividers $cell_name] || [dict exists $left_out $cell_name]} {
        continue
      }
      set arrival [clock_arrival $cell]
      lappend all_arrivals $arrival
      if {[regexp {^u_lane_(\d+)/} $cell_name -> lane]} {
        dict lappend lane_arrivals $lane $arrival
      }
    }
    set limit [expr {[string match lane_* $name] ? $insertion_limit(divided) : $insertion_limit(core)}]
    foreach lane [lsort -integer [dict keys $lane_arrivals]] {
      set arrivals [lsort -real [dict get $lane_arrivals $lane]]
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set status [expr {$high <= $limit ? "pass" : "FAIL"}]
      dict set measured $lane $name 1
      check_line [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %7.1f  %s" insertion $lane $name \
        [llength $arrivals] $low $mean $high $limit [expr {$high - $low}] $status]
      if {$status eq "FAIL"} {
        check_miss [format "lane %s %s insertion %.1f ps over %.0f" $lane $name $high $limit]
      }
    }
    if {![llength $all_arrivals]} {
      check_line [format "%-10s %-6s %-10s %6d" skew all $name 0]
      continue
    }
    set arrivals [lsort -real $all_arrivals]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set status [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    check_line [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %7.1f  %s" skew all $name [llength $arrivals] \
      [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] \
      $skew_limit $skew $status]
    if {$status eq "FAIL"} {
      check_miss [format "%s skew %.1f ps over %.0f" $name $skew $skew_limit]
    }
  }
  foreach index $indices {
    foreach name [list clk_core lane_h_$index lane_q_$index] {
      if {![dict exists $measured $index $name]} {
        check_miss "lane $index has no flop on $name"
      }
    }
  }

  # Clocks at the lane pins
  # Each of a lane's three clock pins is read at the leaf loads just inside it, and the three must
  # lie within the specification's 10 ps of each other.
  set pin_match_limit 10.0
  check_line [format "%-10s %-6s %11s %11s %11s %8s %8s  %s" lane_pins lane clk_core_ps lane_h_ps lane_q_ps \
    spread limit_ps status]
  foreach index $indices {
    set pin_arrivals {}
    foreach port {clk_core lane_h lane_q} {
      set net [get_nets -quiet u_lane_$index/$port]
      if {$net eq ""} {
        error "lane $index has no net at its pin $port"
      }
      set arrivals {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
          set arrival [get_property $pin arrival_max_rise]
          if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
          }
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        error "lane $index pin $port drives no leaf pin"
      }
      lappend pin_arrivals [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    set status [expr {$spread <= $pin_match_limit ? "pass" : "FAIL"}]
    check_line [format "%-10s %-6s %11.1f %11.1f %11.1f %8.1f %8.1f  %s" lane_pins $index {*}$pin_arrivals \
      $spread $pin_match_limit $status]
    if {$status eq "FAIL"} {
      check_miss [format "lane %s clock pins %.1f ps apart" $index $spread]
    }
  }

  # Crossing match
  # Each register-to-register crossing is taken at its worst setup and its worst hold path to each
  # endpoint, and the clock arrivals at the two ends are compared. Paths into and out of the
  # dividers are the clocks' own and are left out.
  check_line [format "%-10s %-6s %-22s %6s %10s %10s %9s %8s  %s" crossing lane clocks paths launch_ps \
    capture_ps worst_ps limit_ps status]
  set crossings {{top clk_core clk_h} {top clk_h clk_core}}
  foreach index $indices {
    foreach {launch capture} {
      clk_core lane_h lane_h clk_core clk_core lane_q lane_q clk_core lane_h lane_q lane_q lane_h
      clk_h lane_h lane_h clk_h clk_h lane_q lane_q clk_h
    } {
      lappend crossings [list $index [regsub {^(lane_.)$} $launch "\\1_$index"] [regsub {^(lane_.)$} $capture "\\1_$index"]]
    }
  }
  # Crossings that the specification names, which must have paths
  set expected {clk_core>clk_h clk_h>clk_core clk_core>lane_h lane_h>clk_core lane_h>lane_q clk_h>lane_h lane_h>clk_h}
  foreach crossing $crossings {
    lassign $crossing lane launch capture
    # Path ends last only until the next search or timing update, so their ends are kept first.
    set ends {}
    foreach delay {max min} {
      foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1] {
        lappend ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
      }
    }
    set differences {}
    set launch_total 0.0
    set capture_total 0.0
    foreach pair $ends {
      lassign $pair start end
      if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
      }
      set launch_cell [get_cells -of_objects $start]
      set capture_cell [get_cells -of_objects $end]
      if {[dict exists $dividers [get_full_name $launch_cell]] || [dict exists $dividers [get_full_name $capture_cell]]} {
        continue
      }
      set launch_arrival [clock_arrival $launch_cell]
      set capture_arrival [clock_arrival $capture_cell]
      lappend differences [expr {$launch_arrival - $capture_arrival}]
      set launch_total [expr {$launch_total + $launch_arrival}]
      set capture_total [expr {$capture_total + $capture_arrival}]
    }
    set label "$launch>$capture"
    set kind [regsub -all {_\d+} $label ""]
    if {![llength $differences]} {
      set status [expr {$kind in $expected ? "FAIL" : "none"}]
      check_line [format "%-10s %-6s %-22s %6d %10s %10s %9s %8.1f  %s" crossing $lane $label 0 - - - $match_limit $status]
      if {$status eq "FAIL"} {
        check_miss "[expr {$lane eq "top" ? "top" : "lane $lane"}] $label has no path"
      }
      continue
    }
    set worst 0.0
    foreach difference $differences {
      if {abs($difference) > abs($worst)} {
        set worst $difference
      }
    }
    set count [llength $differences]
    set status [expr {abs($worst) <= $match_limit ? "pass" : "FAIL"}]
    check_line [format "%-10s %-6s %-22s %6d %10.1f %10.1f %+9.1f %8.1f  %s" crossing $lane $label $count \
      [expr {$launch_total / $count}] [expr {$capture_total / $count}] $worst $match_limit $status]
    if {$status eq "FAIL"} {
      check_miss [format "%s %s launch and capture %.1f ps apart" [expr {$lane eq "top" ? "top" : "lane $lane"}] $label $worst]
    }
  }
}
