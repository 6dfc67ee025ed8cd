# Clock arrival at the top's port registers against the port budgets' reference register, for
# one stage's database at one corner: a diagnostic, not a check.
#
# Port registers are the top registers that a functional input (resets included) reaches through
# logic alone and those whose outputs reach a functional output through logic alone. For each clock that the functional SDC
# counts budgets from, the script prints the reference register that at_mean_arrival picks, the
# mean over the clock's top registers, and the spread of the port registers by group, all as
# late rising arrivals from the clock's ideal edge.
#
# Environment: PORT_DB (database), PORT_CORNER (SS, TT or FF), PORT_SPEF (optional; placement
# estimates without it), PORT_REPORT (output file), TOP_LANE_LIB (the lane's SS Liberty).
# Run: openroad -exit -no_init -threads 4 scripts/port_arrivals.tcl

foreach variable {PORT_DB PORT_CORNER PORT_REPORT TOP_LANE_LIB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "port_arrivals: $variable is not set"
  }
}
set corner $::env(PORT_CORNER)
set corners [list $corner]
source flow/top/views.tcl
source flow/top/settings.tcl
read_db $::env(PORT_DB)
source flow/common/estimates.tcl
set sdc_file flow/top/func.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[info exists ::env(PORT_SPEF)] && $::env(PORT_SPEF) ne ""} {
  read_spef $::env(PORT_SPEF)
  set parasitics "extracted ($::env(PORT_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
source flow/common/read_constraints.tcl
set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# Forward from the inputs through logic to register data pins
proc registers_after {net depth found_name} {
  upvar $found_name found
  if {$depth > 40 || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set found([$inst getName]) 1
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} {
        registers_after [$out getNet] [expr {$depth + 1}] found
      }
    }
  }
}

# Backward from the outputs through logic to register outputs
proc registers_before {net depth found_name} {
  upvar $found_name found
  if {$depth > 40 || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    } elseif {[is_register $inst]} {
      set found([$inst getName]) 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal]} {
        registers_before [$in getNet] [expr {$depth + 1}] found
      }
    }
  }
}

array set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  # Clocks, and the scan ports, which functional mode holds or leaves unread
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(clk_core|scan_)} $name]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    registers_after [$bterm getNet] 0 port_registers
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    registers_before [$bterm getNet] 0 port_registers
  }
}
if {![array size port_registers]} {
  error "port_arrivals: no port register found"
}

proc clock_arrival {inst} {
  set pin [get_pins [$inst getName]/CLK]
  return [get_property $pin arrival_max_rise]
}
proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  return [lsort [lmap clock $clocks {get_name $clock}]]
}

set report [open $::env(PORT_REPORT) w]
puts $report "# [file tail $::env(PORT_DB)] at $corner, $parasitics; late rising clock arrival (ps)"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  puts $report [format "reference %-8s %-44s %8.1f" $clock $label [get_property $pin arrival_max_rise]]
}
# Mean over each clock's top registers
array set sum {}
array set count {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    foreach clock [clock_of $inst] {
      set sum($clock) [expr {[info exists sum($clock)] ? $sum($clock) + [clock_arrival $inst] : [clock_arrival $inst]}]
      incr count($clock)
    }
  }
}
foreach clock [lsort [array names count]] {
  puts $report [format "mean      %-8s %6d registers %36.1f" $clock $count($clock) [expr {$sum($clock) / $count($clock)}]]
}
# Port registers by group: the instance name without bus indices and the synthesis suffix
array set groups {}
foreach name [array names port_registers] {
  set inst [$block findInst $name]
  set group [regsub {\$_.*$} $name {}]
  set group [regsub -all {\\\[\d+\\\]} $group {}]
  lappend groups([clock_of $inst],$group) [clock_arrival $inst]
}
puts $report "\nport registers: clock, group, count, min, mean, max"
foreach key [lsort [array names groups]] {
  lassign [split $key ,] clock group
  set values $groups($key)
  puts $report [format "%-8s %-48s %4d %8.1f %8.1f %8.1f" $clock $group [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
close $report
puts [exec cat $::env(PORT_REPORT)]
