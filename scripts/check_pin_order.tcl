# South-edge pin order of a top database (CHECK_DB) against the interface's table (CHECK_PIN_DOC)

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc finish {} {
  foreach message $::failures {
    puts "pin order: FAIL $message"
  }
  if {[llength $::failures]} {
    exit 1
  }
  exit 0
}

# Published order
# Rows of the list-table under the "South edge pin order" heading, each with its order, its pins
# (bit 0 first in each bus) and their count
set lines [split [read [open $::env(CHECK_PIN_DOC)]] \n]
set heading [lsearch -exact $lines "South edge pin order"]
if {$heading < 0 || ![regexp {^-+$} [lindex $lines [expr {$heading + 1}]]]} {
  fail "$::env(CHECK_PIN_DOC) has no section South edge pin order"
  finish
}
set rows {}
set in_table 0
foreach line [lrange $lines [expr {$heading + 2}] end] {
  if {!$in_table} {
    if {[string match ".. list-table::*" $line]} {
      set in_table 1
    } elseif {[regexp {^[-=~^]{3,}$} $line]} {
      break
    }
    continue
  }
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^\s+\* - (.*)$} $line -> text]} {
    lappend rows [list $text]
  } elseif {[regexp {^\s+- (.*)$} $line -> text] && [llength $rows]} {
    set row [lindex $rows end]
    lset rows end [linsert $row end $text]
  } elseif {[regexp {^\s+(\S.*)$} $line -> text] && [llength $rows] && ![string match :* $text]} {
    set row [lindex $rows end]
    lset rows end end "[lindex $row end] $text"
  }
}
if {[llength $rows] < 2} {
  fail "the table under South edge pin order has no rows"
  finish
}

set published {}
foreach row [lrange $rows 1 end] {
  lassign $row order text count
  if {[llength $row] != 3 || ![string is integer -strict $count]} {
    fail "row $order of the table does not read as order, pins and count: $row"
    continue
  }
  set pins {}
  foreach {-> name} [regexp -all -inline {``([^`]+)``} $text] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> port high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend pins "$port\[$bit\]"
      }
    } elseif {[regexp {^\w+$} $name]} {
      lappend pins $name
    } else {
      fail "row $order names $name, which is neither a port nor a bus"
    }
  }
  if {[llength $pins] != $count} {
    fail "row $order lists [llength $pins] pins, its count is $count"
  }
  lappend published {*}$pins
}

# Placed order
# Signal pins on the die's bottom edge, west to east
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$die yMin]} {
        lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
      }
    }
  }
}
set placed [lmap pair [lsort -integer -index 0 $placed] {lindex $pair 1}]

# Comparison
if {[llength $placed] != [llength $published]} {
  fail "[llength $placed] pins on the south edge, the table publishes [llength $published]"
}
set misplaced 0
for {set index 0} {$index < min([llength $placed], [llength $published])} {incr index} {
  if {[lindex $placed $index] ne [lindex $published $index]} {
    if {$misplaced < 10} {
      fail "south pin [expr {$index + 1}] from the west is [lindex $placed $index], published [lindex $published $index]"
    }
    incr misplaced
  }
}
if {$misplaced} {
  fail "$misplaced of [llength $published] south pins out of the published order"
}
if {![llength $failures]} {
  puts "pin order: [llength $placed] south pins in the published order of [llength [lrange $rows 1 end]] rows"
}
finish
