# scan_mode window on the flat design, one corner a session (sta)

source scripts/check_report.tcl
set corner [check_setting CHECK_CORNER SS]
set reports [check_setting CHECK_REPORTS build/checks]
set rule_file [check_setting CHECK_RULE doc/specification.rst]
set paths_file $reports/scan_mode_window_${corner}_paths.rpt

# Paths that reach a pin, as {start start_edge clock clock_edge kind side arrival start_arrival} in
# seconds. kind is clock or data. The tags that build a generated clock's source latency are left out.
proc pin_paths {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) ?(.*)$} $tag -> clock clock_edge rest]} {
            $paths finish
            error "unparsed arrival at $name: $tag"
          }
          if {[string match "(genclk)*" $rest]} {
            continue
          }
          if {[string match "(clock ideal)*" $rest]} {
            $paths finish
            error "$clock reaches $name as an ideal clock"
          }
          set kind [expr {[string match "(clock prop)*" $rest] ? "clock" : "data"}]
          if {!([$path arrival] > -1e-6 && [$path arrival] < 1e-6)} {
            $paths finish
            error "unparsed arrival [$path arrival] at $name"
          }
          set start [$path start_path]
          lappend found [list [get_full_name [$start pin]] [$start edge] $clock $clock_edge $kind $side \
            [$path arrival] [$start arrival]]
        }
        $paths finish
      }
    }
  }
  return $found
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rising" : "falling"}]
}

check_run "scan_mode_window $corner" $reports/scan_mode_window_$corner.rpt {
  # The window as the specification states it
  check_need_file $rule_file
  set channel [open $rule_file]
  set text [regsub -all {\s+} [read $channel] " "]
  close $channel
  set rules [regexp -all -inline {held low from (\S+) ns before each change of ``scan_mode`` until (\S+) ns after it} $text]
  if {[llength $rules] != 3} {
    error "$rule_file states the scan_mode window [expr {[llength $rules] / 3}] times, expected once"
  }
  lassign $rules -> before_ns after_ns
  foreach value [list $before_ns $after_ns] {
    if {![string is double -strict $value] || $value <= 0} {
      error "unparsed window \"$value\" ns in $rule_file"
    }
  }
  set before [expr {1000.0 * $before_ns}]
  set after [expr {1000.0 * $after_ns}]
  check_line [format "rule: clk_core and scan_clk low from %.0f ps before to %.0f ps after each change of scan_mode (%s)" \
    $before $after $rule_file]

  # Flat design with the functional constraints
  # flat_design.tcl writes the constraints it read back under CHECK_REPORTS, so this check gives
  # it a folder of its own to keep flat timing's file.
  set ::env(CHECK_MODE) func
  set ::env(CHECK_REPORTS) $reports/scan_mode_window_$corner
  source scripts/flat_design.tcl

  # scan_mode free, scan_clk as a clock
  # scan_clk takes the core clock's period, so that every clock of the session has an edge at
  # each clk_core edge and the input delays below count from the nearest edge before and after.
  set period [get_property [get_clocks clk_core] period]
  unset_case_analysis [get_ports scan_mode]
  create_clock -name scan_clk -period $period [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_clk]
  # Uncertainty as clk_core's, since both reach the registers through the same trunk
  set_clock_uncertainty -setup 24 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]

  # scan_mode changes at least the window's length after one clock edge and before the next
  # The functional input delays on scan_mode have a reference pin and can't be removed, so each
  # direction of the change is launched by a virtual clock of its own, and only their paths count.
  # A search from the port, or through it, hung or crashed sta once the port had both delays.
  foreach {clock edge} {scan_mode_rise -rise scan_mode_fall -fall} {
    create_clock -name $clock -period $period
    set_input_delay -clock $clock $edge -max [expr {$period - $after}] -add_delay [get_ports scan_mode]
    set_input_delay -clock $clock $edge -min $before -add_delay [get_ports scan_mode]
  }
  # scan_en stays at 0 from the functional constraints, as in capture, so scan flops take their D pins.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Bypass muxes: the core clock's and clk_h's in the clock generator, two in each lane divider
  set lane_indices {}
  foreach lane $lanes {
    if {![regexp {^u_lane_(\d+)$} [get_full_name $lane] -> index]} {
      error "lane instance [get_full_name $lane] is not named u_lane_N"
    }
    lappend lane_indices $index
  }
  set mux_names {u_clock_gen.u_core_mux.u_cell u_clock_gen.u_clk_h_mux.u_cell}
  foreach index $lane_indices {
    lappend mux_names u_divider_$index.u_lane_h_mux.u_cell u_divider_$index.u_lane_q_mux.u_cell
  }
  foreach name $mux_names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "no bypass mux $name"
    }
    if {![string match AO22* [get_property $cell ref_name]]} {
      error "$name is a [get_property $cell ref_name], not the AO22 of a bypass mux"
    }
  }
  set found_muxes [get_cells -quiet {u_clock_gen.u_*_mux.u_cell u_divider_*.u_*_mux.u_cell}]
  if {[llength $found_muxes] != [llength $mux_names]} {
    error "found [llength $found_muxes] bypass muxes, expected [llength $mux_names]"
  }

  # At each mux, the select's change from the scan_mode port by direction, the last change of a
  # clock input from an edge at or before the window starts, and the first from a rising edge
  # after it ends, all counted from the port edge (ps). A divider register's output counts from
  # the trunk edge that launches it.
  check_line ""
  check_line [format "%-32s %21s %21s %8s %8s %9s %9s" mux "select, rise min/max" "select, fall min/max" \
    last_ps first_ps before_ps after_ps]
  set worst_mux(before) {}
  set worst_mux(after) {}
  foreach name $mux_names {
    set select {}
    foreach pin {A2 B2} {
      set count 0
      foreach path [pin_paths $name/$pin] {
        lassign $path start start_edge clock clock_edge kind side arrival start_arrival
        if {$start ne "scan_mode" || $kind ne "data" || [get_ports -quiet $start] eq ""} {
          error "$name/$pin is reached from $start ($kind), not from the scan_mode port alone"
        }
        dict lappend select $start_edge$side [expr {1e12 * ($arrival - $start_arrival)}]
        incr count
      }
      if {!$count} {
        error "scan_mode does not reach $name/$pin"
      }
    }
    foreach key {^min ^max vmin vmax} {
      if {![dict exists $select $key]} {
        error "no [edge_name [string index $key 0]] scan_mode reaches $name as [string range $key 1 end] arrival"
      }
    }

    set last {}
    set first {}
    foreach pin {A1 B1} {
      set count 0
      foreach path [pin_paths $name/$pin] {
        lassign $path start start_edge clock clock_edge kind side arrival start_arrival
        # scan_mode reaches the trunk through the core clock's mux, whose output the rule keeps low
        # while it switches, and the functional constraints give scan_clk an input delay as data.
        if {$kind eq "data" && $start in {scan_mode scan_clk}} {
          continue
        }
        if {$clock ni {clk_core scan_clk}} {
          error "$name/$pin carries $clock, not clk_core or scan_clk"
        }
        if {$kind eq "data" && [get_ports -quiet $start] ne ""} {
          error "$name/$pin is reached by data from port $start"
        }
        set edge_time [[sta::find_clock $clock] time [expr {$clock_edge eq "^" ? "rise" : "fall"}]]
        set delay [expr {1e12 * ($arrival - $edge_time)}]
        if {$side eq "max"} {
          lappend last $delay
        } elseif {$clock_edge eq "^"} {
          lappend first $delay
        }
        incr count
      }
      if {!$count} {
        error "neither clk_core nor scan_clk reaches $name/$pin"
      }
    }
    if {![llength $last] || ![llength $first]} {
      error "$name has no late arrival or no early rising arrival at its clock inputs"
    }
    set last [tcl::mathfunc::max {*}$last]
    set first [tcl::mathfunc::min {*}$first]

    set row [format "%-32s" [regsub {\.u_cell$} $name ""]]
    foreach direction {^ v} {
      set select_min [tcl::mathfunc::min {*}[dict get $select ${direction}min]]
      set select_max [tcl::mathfunc::max {*}[dict get $select ${direction}max]]
      append row [format " %10.1f %10.1f" $select_min $select_max]
      set margin(before,$direction) [expr {$before + $select_min - $last}]
      set margin(after,$direction) [expr {$after + $first - $select_max}]
    }
    append row [format " %8.1f %8.1f" $last $first]
    foreach side {before after} {
      set direction [expr {$margin($side,^) <= $margin($side,v) ? "^" : "v"}]
      set value $margin($side,$direction)
      append row [format " %9.1f" $value]
      if {![llength $worst_mux($side)] || $value < [lindex $worst_mux($side) 0]} {
        set worst_mux($side) [list $value "[regsub {\.u_cell$} $name ""], scan_mode [edge_name $direction]"]
      }
      if {$value < 0} {
        check_miss [format "%s %s the change: %.1f ps (scan_mode %s)" [regsub {\.u_cell$} $name ""] $side $value \
          [edge_name $direction]]
      }
    }
    check_line $row
  }

  # Every timing check that scan_mode reaches, against the edges around the window
  check_line ""
  check_line [format "%-6s %-9s %9s %8s %10s  %s" check scan_mode worst_ps failing endpoints "worst endpoint (capture clock)"]
  file delete $paths_file
  sta::set_report_path_format full_clock_expanded
  set outputs {}
  set others {}
  set worst_register(setup) {}
  set worst_register(hold) {}
  foreach {check delay} {setup max hold min} {
    set timed($check) {}
    set registers {}
    set clocks {}
    foreach {direction launch} {^ scan_mode_rise v scan_mode_fall} {
      set ends [find_timing_paths -from [get_clocks $launch] -path_delay $delay -group_path_count 100000000 \
        -endpoint_path_count 1]
      set worst {}
      set endpoints {}
      set failing {}
      foreach end $ends {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[$end is_output_delay]} {
          lappend outputs $endpoint
          continue
        }
        if {![$end is_check]} {
          lappend others $endpoint
          continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          error "unparsed $check slack \"$slack\" at $endpoint"
        }
        set clock [get_full_name [get_property $end endpoint_clock]]
        set register [regsub {/[^/]+$} $endpoint ""]
        dict set timed($check) $endpoint 1
        dict set registers $register 1
        dict set clocks [regsub {_\d+$} $clock ""] $register 1
        dict set endpoints $endpoint 1
        if {$slack < 0} {
          dict set failing $endpoint 1
        }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack "$endpoint ($clock)" $end]
        }
      }
      if {![llength $worst]} {
        error "no [edge_name $direction] scan_mode reaches a $check check"
      }
      lassign $worst slack where end
      sta::redirect_file_append_begin $paths_file
      sta::report_path_end $end
      sta::redirect_file_end
      check_line [format "%-6s %-9s %9.1f %8d %10d  %s" $check [edge_name $direction] $slack [dict size $failing] \
        [dict size $endpoints] $where]
      if {![llength $worst_register($check)] || $slack < [lindex $worst_register($check) 0]} {
        set worst_register($check) [list $slack "$where, scan_mode [edge_name $direction]"]
      }
      if {$slack < 0} {
        check_miss [format "%s %.1f ps at %s, scan_mode %s, %d endpoints failing" $check $slack $where \
          [edge_name $direction] [dict size $failing]]
      }
    }
    set by_clock [lmap {clock members} $clocks {format "%s %d" $clock [dict size $members]}]
    check_line "$check: [dict size $registers] registers and macros, by capture clock: [join $by_clock {, }]"
    set reached($check) [dict keys $registers]
  }

  # The clock generator's and dividers' own registers must be among them
  set expected {u_clock_gen.phase u_clock_gen.step u_clock_gen.sync u_clock_gen.u_clk_h_register}
  foreach index $lane_indices {
    lappend expected u_divider_$index.phase u_divider_$index.u_lane_h_register u_divider_$index.u_lane_q_register
  }
  foreach check {setup hold} {
    foreach prefix $expected {
      if {[lsearch -glob $reached($check) $prefix*] < 0} {
        check_miss "no $check check from scan_mode at $prefix"
      }
    }
  }

  # Every data pin in the port's fan-out must have had both checks
  # The fan-out also runs through the muxes into the clock trees. Their clock pins are the muxes'
  # concern above, and their dummy loads end in outputs that drive nothing.
  set traced {}
  foreach pin [get_fanout -from [get_ports scan_mode] -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin] && ![get_property $pin is_port]} {
      lappend traced [get_full_name $pin]
    }
  }
  if {![llength $traced]} {
    error "the fan-out of scan_mode reaches no register"
  }
  foreach check {setup hold} {
    set untimed [lmap pin $traced {expr {[dict exists $timed($check) $pin] ? [continue] : $pin}}]
    if {[llength $untimed]} {
      check_miss "[llength $untimed] of [llength $traced] pins behind scan_mode have no $check check, first [lindex $untimed 0]"
    }
  }
  check_line "fan-out: [llength $traced] register and macro pins behind scan_mode"
  set outputs [lsort -unique $outputs]
  if {[llength $outputs]} {
    check_line "not timed here, [llength $outputs] outputs behind scan_mode: [join [lrange $outputs 0 9] {, }]"
  }
  set others [lsort -unique $others]
  if {[llength $others]} {
    check_line "not timed here, [llength $others] other path ends: [join [lrange $others 0 9] {, }]"
  }


  check_line ""
  check_line [format "%-22s %9s  %s" summary worst_ps where]
  check_line [format "%-22s %9.1f  %s" "mux, before the change" {*}$worst_mux(before)]
  check_line [format "%-22s %9.1f  %s" "mux, after the change" {*}$worst_mux(after)]
  check_line [format "%-22s %9.1f  %s" "register setup" {*}$worst_register(setup)]
  check_line [format "%-22s %9.1f  %s" "register hold" {*}$worst_register(hold)]
  check_line "paths: $paths_file"
}
