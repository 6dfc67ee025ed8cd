# CI checks on a placed database (CHECK_DB, CHECK_SDC, CHECK_LIBS, CHECK_ORIENTATIONS)

set corners {SS}
source flow/common/kit.tcl
foreach file [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}] {
  read_liberty $file
}
read_db $::env(CHECK_DB)
source flow/common/estimates.tcl
set block [ord::get_db_block]
set failures {}

# Constraints
set sdc_file $::env(CHECK_SDC)
if {[catch {source flow/common/read_constraints.tcl} message]} {
  lappend failures $message
}
tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
puts -nonewline $unconstrained
if {[regexp {There (are|is) (\d+) unconstrained endpoint} $unconstrained -> verb count]} {
  lappend failures "$count unconstrained endpoints in $sdc_file"
}

# Macros
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set orientations [expr {[info exists ::env(CHECK_ORIENTATIONS)] ? $::env(CHECK_ORIENTATIONS) : {R0 MY}}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend failures "macro $name stands in [$inst getOrient], not one of $orientations"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "ci: [llength $macros] macros"

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0} {
      lappend failures "supply net [$net getName] has no grid or no pin"
    }
  }
}
puts "ci: $open supply pins off their nets"

foreach failure $failures {
  puts "ci: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci: PASS [file tail $::env(CHECK_DB)] with [file tail $sdc_file]"
