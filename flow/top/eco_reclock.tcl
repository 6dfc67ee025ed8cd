# Top ECO (trial, not yet in TOP_ECO_ROUNDS): the clock generator's step and sync registers
# moved off its early branch
#
# phase, phase_zero, the clk_h divider register and step and sync all hang on the clock
# generator's early branch (about 105 ps at SS in run 12), since the clk_h divider must lead its
# tree. step and sync only feed registers far out on the trees: the reset copies (about 830 ps)
# and the lane dividers (about 560 ps). Hold repair for FF put 21 to 33 regular-Vt buffers on
# those long paths, which take about 1 ns at SS and gave run 12's worst setup (-208.9 ps). Here
# each of the two registers is clocked from the nearest clock net of the registers it feeds, so
# that it launches with them, and the hold
# buffers strung behind its output are taken out, so that the long paths keep their whole period
# and the hold padding moves to the short path from the phase counter, for the FF hold round
# that follows to add. Loads SS alone; writes the changed nets without wires.

set corners {SS}
source flow/top/views.tcl
source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
source flow/common/estimates.tcl
read_spef $::env(ECO_SPEF)
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set report [open $reports/eco_round${round}.rpt w]
set block [ord::get_db_block]

proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc worst_setup {pin_pattern} {
  set worst 1e9
  foreach pin [get_pins $pin_pattern] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Clock nets of the registers that a register's output reaches
# through the combinational cells between them, at most 5,000 cells deep
proc load_clock_nets {register} {
  set nets {}
  set seen {}
  set queue [list [[$register findITerm QN] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [dict exists $seen [$load getName]]} {
        continue
      }
      dict set seen [$load getName] 1
      if {[dict size $seen] > 5000} {
        error "eco: the fan-out of [$register getName] passes 5,000 cells"
      }
      if {[$master isSequential]} {
        set clock [$load findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
          lappend nets [$clock getNet]
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set endpoints {u_reset_align*.held*/D u_divider_*.phase*/D u_divider_*.u_lane_*_register.u_cell/D}
puts $report "before: worst setup at the loads [format %.1f [worst_setup $endpoints]] ps"
set changed_nets {}
set removed {}
foreach name {step sync} {
  set register [find_register "u_clock_gen.${name}\$*"]
  set clock_pin [$register findITerm CLK]
  set old_net [$clock_pin getNet]
  # The nearest of its loads' clock nets, by the net's driver
  set best ""
  set best_distance 1e12
  foreach net [load_clock_nets $register] {
    set driver [[$net getFirstOutput] getInst]
    set d [distance $driver $register]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no clock net found among the loads of [$register getName]"
  }
  set before_arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  $clock_pin disconnect
  $clock_pin connect $best
  lappend changed_nets [$old_net getName] [$best getName]

  # Hold buffers strung behind the output, up to the first other cell
  set queue [list [[$register findITerm QN] getNet]]
  set chain {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]] && [string match BUF* [[$load getMaster] getName]]} {
        lappend chain [$load getName]
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  puts $report [format "%s: clock net %s (%.1f ps) -> %s, driver %.1f um away; %d hold buffers behind it" \
    $name [$old_net getName] $before_arrival [$best getName] [expr {$best_distance / 1000.0}] [llength $chain]]
  lappend removed {*}$chain
}

# remove_buffers with an empty list would strip every buffer, the trees' too
if {[llength $removed]} {
  foreach name $removed {
    set inst [$block findInst $name]
    lappend changed_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  }
  remove_buffers {*}$removed
}
# The merged nets keep no parasitics until they are routed and extracted again, so these
# readings leave out their wires.
foreach name {step sync} {
  set register [find_register "u_clock_gen.${name}\$*"]
  puts $report [format "%s: clock arrival now %.1f ps" $name \
    [get_property [get_pins [$register getName]/CLK] arrival_max_rise]]
}
puts $report "after: [llength $removed] hold buffers removed; worst setup at the loads [format %.1f [worst_setup $endpoints]] ps"
puts $report "after: worst setup into step and sync [format %.1f [worst_setup {u_clock_gen.step*/D u_clock_gen.sync*/D}]] ps"

# Changed nets lose their wires for the routing round
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
global_connect
write_db $::env(ECO_OUTPUT)
