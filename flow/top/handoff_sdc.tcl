# Hand-off SDC of one mode (tclsh handoff_sdc.tcl MODE SDC SLOW_LATENCY FAST_LATENCY OUTPUT)
#
# The project's SDC counts the port budgets from a register that at_mean_arrival picks in this
# layout. Here each budget is moved to the clock's ideal edge: an input's delay grows by the
# reference register's arrival and an output's shrinks by it, -max by the late arrival at the
# slow corner and -min by the early one at the fast. A generated clock's source latency is taken
# off again, since timing adds it to every delay on that clock.

lassign $argv mode sdc_file slow_file fast_file output
if {$output eq ""} {
  puts stderr "handoff_sdc: give MODE SDC SLOW_LATENCY FAST_LATENCY OUTPUT"
  exit 2
}

# {clock {pin early late}} of one kind of line
proc read_latencies {file kind} {
  set latencies {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(reference|source) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> found clock pin early late]} {
      if {$found eq $kind} {
        dict set latencies $clock [list $pin $early $late]
      }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      error "unparsed line in $file: $line"
    }
  }
  close $channel
  if {$kind eq "reference" && ![dict size $latencies]} {
    error "$file gives no reference latency"
  }
  return $latencies
}
set reference(max) [read_latencies $slow_file reference]
set reference(min) [read_latencies $fast_file reference]
set source(max) [read_latencies $slow_file source]
set source(min) [read_latencies $fast_file source]

# The shift of one side's budgets on a clock: late at the slow corner for -max, early at the fast
# for -min, less the clock's own source latency
proc budget_shift {clock side} {
  global reference source
  if {![dict exists $reference($side) $clock]} {
    error "no reference latency for $clock"
  }
  set index [expr {$side eq "max" ? 2 : 1}]
  set shift [lindex [dict get $reference($side) $clock] $index]
  if {[dict exists $source($side) $clock]} {
    set shift [expr {$shift - [lindex [dict get $source($side) $clock] $index]}]
  }
  return $shift
}

set channel [open $sdc_file]
set text [read $channel]
close $channel
set built "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
if {[string first $built $text] < 0} {
  error "$sdc_file sets no propagated clocks once the trees are built"
}
set lines [split [string map [list $built {set_propagated_clock [all_clocks]}] $text] \n]
set budget_clock {}
set written {}
set header [list \
  "# lakeshore_mdp, $mode mode, for integration (ps, fF); written by flow/top/handoff_sdc.tcl" \
  "# from [file tail $sdc_file] and the final layout's clock latencies at the slow (-max) and fast (-min) corners"]
foreach line $lines {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }
  if {[regexp {^(\s*)set (\w+) \[at_mean_arrival (\w+)\]$} $line -> indent variable clock]} {
    dict set budget_clock $variable $clock
    lassign [dict get $reference(max) $clock] slow_pin - slow
    lassign [dict get $reference(min) $clock] fast_pin fast
    lappend written "${indent}# $clock budgets count from $slow_pin (late $slow ps) at the slow corner and"
    lappend written "${indent}# $fast_pin (early $fast ps) at the fast, from the clock's ideal edge"
    if {[dict exists $source(max) $clock] && [dict exists $source(min) $clock]} {
      set slow_source [lindex [dict get $source(max) $clock] 2]
      set fast_source [lindex [dict get $source(min) $clock] 1]
      lappend written "${indent}# less $clock's source latency (late $slow_source ps, early $fast_source ps), which timing adds"
    }
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (-?[0-9.]+) (.*)$} $line \
      -> indent command variable side value rest]} {
    if {![dict exists $budget_clock $variable]} {
      error "\$$variable is no budget clock: $line"
    }
    set clock [dict get $budget_clock $variable]
    set shift [budget_shift $clock $side]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    lappend written [format "%s%s -clock %s -%s %.1f %s" $indent $command $clock $side $value $rest]
    continue
  }
  if {[regexp {at_mean_arrival|clock_tree_built|\{\*\}\$} $line]} {
    error "line not written out: $line"
  }
  lappend written $line
}

set channel [open $output w]
puts $channel [string trimright [join [concat $header [lrange $written 1 end]] \n]]
close $channel
