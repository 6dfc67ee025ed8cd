# Shared by the top's ECO rounds from round 7 on, sourced after read_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets {}

# Records each cell's master, so that eco_finish can tell the new and resized cells
proc eco_start {} {
  global block eco_masters
  remove_fillers
  array unset eco_masters
  foreach inst [$block getInsts] {
    set eco_masters([$inst getName]) [[$inst getMaster] getName]
  }
}

# Removes a buffer whose output drives nothing, and then its driver if that is left the same
# way. Returns the names removed.
proc remove_dead_buffers {inst} {
  global block changed_nets
  set removed {}
  while {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} {
      break
    }
    set in [[$inst findITerm A] getNet]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
    set inst "NULL"
    if {$in ne "NULL"} {
      lappend changed_nets [$in getName]
      set driver [$in getFirstOutput]
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
      }
    }
  }
  return $removed
}

# Legalises with only the new and resized cells free to move, then removes the wires of every
# net that touches them or that is named in changed_nets, for the routing round, and writes the
# database. Returns the count of new and resized cells.
proc eco_finish {report} {
  global block eco_masters changed_nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists eco_masters($name)] || $eco_masters($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets [$net getName]
      }
    }
  }
  set count 0
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts $report "[llength $changed] cells new or resized, $count nets' wires removed for the routing round"
  global_connect
  write_db $::env(ECO_OUTPUT)
  return [llength $changed]
}
