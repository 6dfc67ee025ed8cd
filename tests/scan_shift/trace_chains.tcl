# Scan chains of a netlist, traced from each scan_in port to its scan_out port
# Each link runs from a net to the SI pin of a scan flop, or to a lane's scan_in pin (through that
# lane's own chain), through buffers and inverters only. Every flop inverts, because SDFH has
# only QN. The result has one line per chain: index, flops and whether the chain inverts.
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $::env(TRACE_NETLIST)
set design $::env(TRACE_DESIGN)
set chain_count $::env(TRACE_CHAINS)
set result $::env(TRACE_RESULT)

proc fail {message} {
  puts "trace: $message"
  exit 1
}

# Views and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lane_chains {}
if {$design eq "lakeshore_mdp"} {
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $::env(TRACE_LANE_LEF)
  set lane_file [open $::env(TRACE_LANE_CHAINS)]
  foreach line [split [read $lane_file] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) inverts (\d)$} $line -> index flops inverts]} {
      dict set lane_chains $index [list $flops $inverts]
    } elseif {$line ne ""} {
      fail "unparsed line in the lane's chains: $line"
    }
  }
  close $lane_file
  if {[dict size $lane_chains] != 4} {
    fail "the lane's chain file has [dict size $lane_chains] chains, not 4"
  }
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Steps that a chain can take from one net
# Returns a list of {kind object inverted}: a flop, a lane with its chain, or a port.
proc steps {net inverted depth} {
  if {$depth > 64} {
    fail "more than 64 buffers in a row at net [$net getName]"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {$master eq "mdp_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list lane [list $inst $index] $inverted]
    } elseif {[regexp {^(BUF|HB\d|CKBUF)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[steps $output $inverted [expr {$depth + 1}]]
      }
    } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[steps $output [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Walk every chain
set chained {}
set output [open $result.partial w]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or unconnected"
  }
  set net [$port getNet]
  set flops 0
  set inverts 0
  set place "scan_in\[$index\]"
  while {1} {
    set found [steps $net 0 0]
    if {[llength $found] == 0} {
      fail "chain $index is open after $place"
    }
    if {[llength $found] > 1} {
      fail "chain $index forks after $place"
    }
    lassign [lindex $found 0] kind object inverted
    set inverts [expr {$inverts ^ $inverted}]
    if {$kind eq "port"} {
      if {$object != $index} {
        fail "chain $index ends at scan_out\[$object\]"
      }
      break
    } elseif {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $chained $name]} {
        fail "chain $index meets $name a second time"
      }
      dict set chained $name $index
      incr flops
      set inverts [expr {!$inverts}]
      set place $name
      set net [[$object findITerm QN] getNet]
    } else {
      lassign $object lane lane_index
      set name "[$lane getName]/scan_in\[$lane_index\]"
      if {[dict exists $chained $name]} {
        fail "chain $index meets $name a second time"
      }
      dict set chained $name $index
      lassign [dict get $lane_chains $lane_index] lane_flops lane_inverts
      incr flops $lane_flops
      set inverts [expr {$inverts ^ $lane_inverts}]
      set place "[$lane getName]/scan_out\[$lane_index\]"
      set net [[$lane findITerm "scan_out\[$lane_index\]"] getNet]
    }
    if {$net eq "NULL"} {
      fail "chain $index stops at an unconnected $place"
    }
  }
  if {$flops == 0} {
    fail "chain $index has no flops"
  }
  puts $output "chain $index flops $flops inverts $inverts"
}

# Scan flops that no chain reaches
set outside 0
set lane_entries [llength [lsearch -all -glob [dict keys $chained] */scan_in*]]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr outside
  }
}
close $output
if {$outside > 0} {
  fail "$outside scan flops are on no chain"
}
file rename -force $result.partial $result
puts "trace: [expr {[dict size $chained] - $lane_entries}] scan flops of this level and $lane_entries lane chains on $chain_count chains"
