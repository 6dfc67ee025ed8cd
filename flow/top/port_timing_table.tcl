# Port timing table of the interface (tclsh port_timing_table.tcl FINAL_DIR RUN OUTPUT)
#
# Writes the reStructuredText table that "lakeshore-mdp interface" (Port timing) includes: for
# each port group its clock, its budget as the project's SDCs give it, the clock point that the
# budget counts from, and that point's clock latency from the clock pin, late at the slow corner
# and early at the fast. The latencies come from the hand-off latency files of the final layout
# (handoff_latency_MODE_CORNER.txt, written by flow/top/handoff.tcl); the budgets are read from
# flow/top/func.sdc and flow/top/shift.sdc. RUN names the run whose layout wrote the files.
# Any missing file, figure or budget line stops the script with an error.

lassign $argv final_dir run output
if {$output eq ""} {
  puts stderr "port_timing_table: give FINAL_DIR RUN OUTPUT"
  exit 2
}

# {kind clock} -> {pin early late} of one latency file
proc read_latencies {file} {
  if {![file exists $file]} {
    error "no latency file $file"
  }
  set latencies {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(reference|source) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> kind clock pin early late]} {
      dict set latencies [list $kind $clock] [list $pin $early $late]
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  return $latencies
}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set latency($mode,$corner) [read_latencies $final_dir/handoff_latency_${mode}_$corner.txt]
  }
}
# The late arrival at SS and the early one at FF of one clock point
proc latency_of {mode kind clock} {
  global latency
  set key [list $kind $clock]
  foreach corner {SS FF} {
    if {![dict exists $latency($mode,$corner) $key]} {
      error "the $mode latency file at $corner gives no $kind latency of $clock"
    }
  }
  set slow [lindex [dict get $latency($mode,SS) $key] 2]
  set fast [lindex [dict get $latency($mode,FF) $key] 1]
  return [list [format %.1f $slow] [format %.1f $fast]]
}

# The -max and -min figures of the one pair of delay lines of a command whose line ends in a
# target, taken literally
proc budget {sdc_file command target} {
  set channel [open $sdc_file]
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  foreach side {max min} {
    set figures {}
    foreach line $lines {
      set line [string trim $line]
      if {[string first "$command " $line] == 0 && [string range $line end-[expr {[string length $target] - 1}] end] eq $target
          && [regexp -- "-$side (\[0-9.\]+) " $line -> figure]} {
        lappend figures $figure
      }
    }
    if {[llength $figures] != 1} {
      error "$sdc_file: [llength $figures] $command -$side lines for $target, not one"
    }
    lappend found [lindex $figures 0]
  }
  return [join $found " / "]
}

set func flow/top/func.sdc
set shift flow/top/shift.sdc
set rows {}
# ports, clock, direction, budget, counts from, slow, fast
lassign [latency_of func reference clk_core] slow fast
set core_point "the clk_core reference register"
lappend rows [list "``in_valid``, ``in_sop``, ``in_eop``, ``in_feed``, ``in_bytes``, ``in_data``" \
  clk_core "input delay" [budget $func set_input_delay {$ingest_inputs}] $core_point $slow $fast]
lappend rows [list "``in_ready``" clk_core "output delay" \
  [budget $func set_output_delay {[get_ports in_ready]}] $core_point $slow $fast]
lappend rows [list "``clk_phase``" clk_core "output delay" \
  [budget $func set_output_delay {[get_ports clk_phase]}] $core_point $slow $fast]
set record_budget [budget $func set_output_delay {$record_outputs}]
set credit_budget [budget $func set_input_delay {[get_ports rec_credit\[$lane\]]}]
foreach lane {0 1 2 3 4 5 6 7} {
  lassign [latency_of func source lane_q_$lane] slow fast
  lappend rows [list "lane $lane's record fields and ``rec_valid\[$lane\]``" lane_q_$lane \
    "output delay" $record_budget "lane_q_$lane's source, its divider's clock mux" $slow $fast]
  lappend rows [list "``rec_credit\[$lane\]``" lane_q_$lane "input delay" $credit_budget \
    "lane_q_$lane's source, its divider's clock mux" $slow $fast]
}
lassign [latency_of func reference clk_h] slow fast
set h_point "the clk_h reference register"
lappend rows [list "AXI4-Lite inputs" clk_h "input delay" \
  [budget $func set_input_delay {[get_ports -filter "direction == input" axi_*]}] $h_point $slow $fast]
lappend rows [list "AXI4-Lite outputs" clk_h "output delay" \
  [budget $func set_output_delay {[get_ports -filter "direction == output" axi_*]}] $h_point $slow $fast]
lassign [latency_of func reference clk_core] slow fast
lappend rows [list "``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` (functional mode)" clk_core \
  "input delay" [budget $func set_input_delay {$quiet_inputs}] $core_point $slow $fast]
lappend rows [list "``scan_out`` (functional mode)" clk_core "output delay" \
  [budget $func set_output_delay {[get_ports {scan_out[*]}]}] $core_point $slow $fast]
lappend rows [list "``rst_n``, ``rst_core_n``, ``rst_cfg_n``" clk_core "input delay" \
  [budget $func set_input_delay {$resets}] "the ``clk_core`` pin" 0.0 0.0]
lassign [latency_of shift reference scan_clk] slow fast
set scan_point "the scan_clk reference register"
lappend rows [list "``scan_mode``, ``scan_en``, ``scan_in`` (shift mode)" scan_clk "input delay" \
  [budget $shift set_input_delay {[get_ports {scan_mode scan_en scan_in[*]}]}] $scan_point $slow $fast]
lappend rows [list "``scan_out`` (shift mode)" scan_clk "output delay" \
  [budget $shift set_output_delay {[get_ports {scan_out[*]}]}] $scan_point $slow $fast]
lappend rows [list "functional inputs (shift mode)" scan_clk "input delay" \
  [budget $shift set_input_delay {$functional_inputs}] $scan_point $slow $fast]
lappend rows [list "functional outputs (shift mode)" scan_clk "output delay" \
  [budget $shift set_output_delay {$functional_outputs}] $scan_point $slow $fast]

set channel [open $output w]
puts $channel ".. Written by flow/top/port_timing_table.tcl from the hand-off latency files of $run;"
puts $channel "   regenerate with make port-timing-table, do not edit."
puts $channel ""
puts $channel ".. list-table::"
puts $channel "   :header-rows: 1"
puts $channel "   :widths: 30 9 9 10 22 10 10"
puts $channel ""
puts $channel "   * - ports"
puts $channel "     - clock"
puts $channel "     - budget"
puts $channel "     - max / min (ps)"
puts $channel "     - counts from"
puts $channel "     - latency, SS late (ps)"
puts $channel "     - latency, FF early (ps)"
foreach row $rows {
  lassign $row ports clock kind figures point slow fast
  puts $channel "   * - $ports"
  puts $channel "     - $clock"
  puts $channel "     - $kind"
  puts $channel "     - $figures"
  puts $channel "     - $point"
  puts $channel "     - $slow"
  puts $channel "     - $fast"
}
# The registers and clock muxes that the points name in this layout, at each corner
proc point_pins {mode kind clock} {
  global latency
  set ss [lindex [dict get $latency($mode,SS) [list $kind $clock]] 0]
  set ff [lindex [dict get $latency($mode,FF) [list $kind $clock]] 0]
  if {$ss eq $ff} {
    return "``$ss``"
  }
  return "``$ss`` at SS, ``$ff`` at FF"
}
puts $channel ""
puts $channel "In this layout the reference register of a clock is the one nearest that clock's mean arrival"
puts $channel "over the top's registers at the corner, and the points are:"
puts $channel ""
puts $channel "- clk_core: [point_pins func reference clk_core]"
puts $channel "- clk_h: [point_pins func reference clk_h]"
puts $channel "- scan_clk: [point_pins shift reference scan_clk]"
foreach lane {0 1 2 3 4 5 6 7} {
  puts $channel "- lane_q_$lane: [point_pins func source lane_q_$lane]"
}
close $channel
puts "port timing table: [llength $rows] rows written to $output"
