# Fan-out of the top's functional inputs, shared by round 11 and its functional-slack session

# The inputs that the shift constraints hold still and strobe: in_*, rec_credit[*] and axi_*.
# clk_core is a clock and the resets are asynchronous; neither is among them.
proc functional_input_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT" && ([string match in_* $name] || [string match rec_credit* $name] \
        || [string match axi_* $name])} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Cell input pins reached from those inputs through combinational cells, up to and including
# the register, lane and SRAM input pins where the paths end. Returns pin names, sorted.
proc functional_input_cone {block} {
  set pins {}
  set seen_nets {}
  set queue {}
  foreach bterm [functional_input_ports $block] {
    if {[$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  if {![llength $queue]} {
    error "eco: no functional input port with a net"
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen_nets [$net getName]]} {
      continue
    }
    dict set seen_nets [$net getName] 1
    if {[dict size $seen_nets] > 200000} {
      error "eco: the functional inputs' fan-out passes 200,000 nets"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort [dict keys $pins]]
}
