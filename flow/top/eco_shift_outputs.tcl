# Top ECO round 19: hold pads on the shift-mode paths to the output ports
#
# The shift constraints strobe every functional output at scan_clk's mean arrival at the
# registers, with a minimum output delay of 0. Registers that the trees clock earlier than that
# mean miss hold at their ports: run 16's sign-off read -45.5 ps at SS and -90.2 ps at FF in
# shift mode on 39 and 40 of the axi_rdata outputs, whose registers hang on clk_h, while their
# functional output setup at SS had about 530 ps to spare (axi_rdata[0]: +534.3 ps). No other
# round repairs output hold in shift mode, since they run on the functional constraints.
#
# A session of its own first writes the functional setup slack at SS of every output port
# (eco_func_port_slack.tcl). Here, in shift mode with SS and FF loaded (shift mode has one clock,
# scan_clk, so no generated latency mixes the corners), each output port whose hold misses the
# margin is padded at the last cell input of its worst hold path, the one nearest the port, which
# every path to the port passes when that cell is the port's output buffer. A pad is added while
# hold misses the margin and the pads' delay at SS, which functional setup at the port will see,
# stays under that port's functional setup slack less the amount kept. Ports left under the
# margin are listed with their reason. The new nets are left without wires for the routing round.

set corners {SS FF}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/top/eco_parasitics.tcl
set sdc_file flow/top/shift.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report [open $reports/eco_round${round}.rpt w]
source flow/top/eco_common.tcl
eco_start

# Functional setup slack at SS of the output ports, from a session of its own
set slack_file $reports/eco_round${round}_func_port_setup.txt
file delete $slack_file
exec env ECO_FUNC_SLACK=$slack_file openroad -exit -no_init -threads 4 \
  -log $::env(TOP_BUILD)/logs/eco${round}_func_port_setup.log flow/top/eco_func_port_slack.tcl
if {![file exists $slack_file]} {
  error "eco: the functional setup session wrote no $slack_file"
}
set fh [open $slack_file]
foreach line [split [string trim [read $fh]] \n] {
  if {[llength $line] != 2} {
    error "eco: unparsed line in $slack_file: $line"
  }
  lassign $line name value
  set func_setup($name) [expr {$value eq "none" ? 1e9 : $value}]
}
close $fh
puts $report "functional setup slack at SS read for [array size func_setup] output ports"

set margin 10.0
set keep 20.0
set pad_cell BUFx2_ASAP7_75t_R

proc port_hold {port} {
  set value [get_property $port slack_min]
  return [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}]
}
proc worst_hold_path {port} {
  set paths [find_timing_paths -path_delay min -to $port]
  return [expr {[llength $paths] ? [lindex $paths 0] : ""}]
}

# Ports under the margin, worst first
set ends {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set slack [port_hold $port]
  if {$slack < $margin} {
    lappend ends [list [get_full_name $port] $slack]
  }
}
set ends [lsort -real -index 1 $ends]
puts $report "shift-mode output hold under $margin ps at [llength $ends] ports"
puts $report "port, hold before (ps), padded pin, functional setup at SS before (ps), pads, pad delay at SS (ps), hold after, status"

set pad_index 0
set unmet {}
foreach entry $ends {
  lassign $entry name slack
  set port [get_ports $name]
  if {![info exists func_setup($name)]} {
    error "eco: no functional setup slack read for $name"
  }
  set path [worst_hold_path $port]
  if {$path eq ""} {
    error "eco: no hold path found to $name, though its slack reads [format %.1f $slack] ps"
  }
  # The last cell input on the path, nearest the port
  set chosen ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_ports -quiet [get_full_name $pin]] ne "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "eco: no database pin for [get_full_name $pin]"
    }
    set chosen "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {$chosen eq ""} {
    lappend unmet [list $name $slack "no cell input on its path"]
    continue
  }
  set budget [expr {$func_setup($name) - $keep}]
  set added 0.0
  set count 0
  set now $slack
  set status met
  while {$now < $margin} {
    if {$count >= 40} {
      set status pads
      break
    }
    set db_pin [$block findITerm $chosen]
    lassign [$db_pin getAvgXY] found x y
    insert_buffer -buffer_cell $pad_cell -load_pins [list $chosen] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
      -buffer_name hold_output_${round}_${pad_index}_ -net_name hold_output_net_${round}_${pad_index}_
    incr pad_index
    incr count
    # The pad's delay at SS, late, as functional setup will see it
    set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $chosen]] -filter "direction == output"]]
    set delay [expr {[get_property [get_pins [get_full_name $pad]/Y] arrival_max_rise] \
      - [get_property [get_pins [get_full_name $pad]/A] arrival_max_rise]}]
    if {![string is double -strict $delay] || $delay <= 0.0 || $delay > 200.0} {
      error "eco: pad [get_full_name $pad] at $chosen reads a delay of $delay ps"
    }
    if {$added + $delay > $budget} {
      # This pad would take functional setup at the port under the amount kept: it comes out
      set buffer [$block findInst [get_full_name $pad]]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      set load [$block findITerm $chosen]
      $load disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $load connect $input
      incr count -1
      set status setup
      break
    }
    set added [expr {$added + $delay}]
    set previous $now
    set now [port_hold $port]
    if {$now < $margin && $now - $previous < 1.0} {
      set status moved
      break
    }
  }
  puts $report [format "%s %.1f  %s %.1f  %d  %.1f  %.1f  %s" $name $slack $chosen $func_setup($name) $count $added $now $status]
  switch $status {
    met {}
    pads {
      lappend unmet [list $name $now "40 pads placed"]
    }
    setup {
      lappend unmet [list $name $now "no functional setup slack left at the port"]
    }
    moved {
      lappend unmet [list $name $now "a pad gained under 1 ps: the worst path runs elsewhere"]
    }
  }
}
puts $report "pads: $pad_index"
puts $report "ports left under $margin ps: [llength $unmet]"
foreach entry $unmet {
  puts $report "  [lindex $entry 0] [format %.1f [lindex $entry 1]] ps ([lindex $entry 2])"
}
puts "eco: $pad_index shift output hold pads, [llength $unmet] ports left under $margin ps"

set changed [eco_finish $report]
close $report
puts "eco: $changed cells new or resized"
