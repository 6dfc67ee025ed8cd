# Floorplan and scan check of a placed database (CHECK_DB) against its level's targets (CHECK_TARGETS)

source $::env(CHECK_TARGETS)
namespace eval settings {
  source $::target(settings)
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
proc edge_of {box die} {
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# The flow's settings
# Each one that the level's settings file gives is held to its target.
# Utilization and pin groups are optional, since a top is sized by its bands
# and may place its pins from an order file.
proc setting {name} {
  if {![info exists ::settings::$name]} {
    fail "settings give no $name"
    return ""
  }
  return [set ::settings::$name]
}
lassign $target(routing_layers) bottom_layer top_layer
if {[setting routing_layers] ne $target(routing_layers)} {
  fail "settings route on [setting routing_layers], target $target(routing_layers)"
}
if {[setting supply_pin_layer] ne $target(supply_layer)} {
  fail "settings put supply pins on [setting supply_pin_layer], target $target(supply_layer)"
}
lassign $target(utilization) least most
if {[info exists settings::core_utilization] && ($settings::core_utilization < $least || $settings::core_utilization > $most)} {
  fail "settings size the core for $settings::core_utilization, target $least to $most"
}
if {[setting scan_chain_count] != $target(scan_chains) || [setting scan_first_port] != $target(scan_first_port)} {
  fail "settings stitch [setting scan_chain_count] chains from port [setting scan_first_port], target $target(scan_chains) from $target(scan_first_port)"
}
if {[lsort [setting scan_excluded]] ne [lsort $target(scan_excluded)]} {
  fail "settings keep {[setting scan_excluded]} out of scan, target {$target(scan_excluded)}"
}
set pin_groups [expr {[info exists settings::pin_groups] ? $settings::pin_groups : {}}]
foreach {edge from to order patterns} $pin_groups {
  foreach pattern $patterns {
    foreach {side wanted} $target(pin_sides) {
      foreach other $wanted {
        if {([string match $other $pattern] || [string match $pattern $other]) && $side ne $edge} {
          fail "settings put $pattern on the $edge edge, target $side"
        }
      }
    }
  }
}

# Die and utilization
set die [$block getDieArea]
foreach {key size} [list die_width [microns [$die dx]] die_height [microns [$die dy]]] {
  lassign $target($key) least most
  if {$size < $least - 0.001 || $size > $most + 0.001} {
    fail [format "%s %.3f um, target %s to %s" $key $size $least $most]
  }
}
source [file join [file dirname [info script]] core_utilization.tcl]
set utilization [core_utilization $block]
lassign $target(utilization) least most
if {$utilization < $least || $utilization > $most} {
  fail [format "utilization %.3f, target %s to %s" $utilization $least $most]
}
puts [format "check: die %.3f x %.3f um, utilization %.3f" [microns [$die dx]] [microns [$die dy]] $utilization]

# Pins: sides and layers
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $target(supply_layer)} {
        fail "supply pin $name on [[$box getTechLayer] getName], target $target(supply_layer)"
        break
      }
    }
    continue
  }
  incr pins
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer < [level $bottom_layer] || $layer > [level $top_layer]} {
    fail "pin $name on [[$box getTechLayer] getName], outside $bottom_layer to $top_layer"
  }
  set wanted ""
  foreach {side patterns} $target(pin_sides) {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  set edge [edge_of $box $die]
  if {$wanted eq ""} {
    fail "pin $name has no side in the targets"
  } elseif {$edge ne $wanted} {
    fail "pin $name on the $edge edge, target $wanted"
  }
}
puts "check: $pins signal pins"

# Routing layers of the grid and of any signal wire
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [level $target(supply_layer)]} {
        fail "supply net [$net getName] reaches [$layer getName], above $target(supply_layer)"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > [level $top_layer] || ([$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < [level $bottom_layer] && ![$shape isVia])} {
        fail "net [$net getName] routed on [$layer getName], outside $bottom_layer to $top_layer"
        break
      }
    }
  }
}

# Macros: orientation and keep-outs
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {[$inst getOrient] ni $target(macro_orientations)} {
    fail "macro $name in [$inst getOrient], target $target(macro_orientations)"
  }
  set halo [$inst getHalo]
  set wanted [expr {round($target(macro_halo) * $dbu)}]
  if {$wanted > 0 && ($halo eq "NULL" || [$halo xMin] < $wanted || [$halo yMin] < $wanted || [$halo xMax] < $wanted || [$halo yMax] < $wanted)} {
    fail "macro $name has a halo under $target(macro_halo) um"
  }
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $wanted}] [expr {[$box yMin] - $wanted}] [expr {[$box xMax] + $wanted}] [expr {[$box yMax] + $wanted}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} {
      continue
    }
    set cell [$other getBBox]
    if {[$cell xMin] < [$keepout xMax] && [$keepout xMin] < [$cell xMax] && [$cell yMin] < [$keepout yMax] && [$keepout yMin] < [$cell yMax]} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "macro $name has $intruders cells inside its keep-out"
  }
}
puts "check: $macros macros"

# Scan chains
# Repair may have put buffers on scan nets, so nets are followed through them.
proc reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set enable_pins {}
foreach load [reach [[$block findBTerm scan_en] getNet]] {
  if {[$load getName] ne "scan_en"} {
    dict set enable_pins [[$load getInst] getName] 1
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict set scan_flops $name 0
  if {![dict exists $enable_pins $name]} {
    fail "scan flop $name has SE off scan_en"
  }
  foreach pattern $target(scan_excluded) {
    if {[string match $pattern $name]} {
      fail "flop $name should stay out of scan"
    }
  }
}
set lengths {}
for {set index $target(scan_first_port)} {$index < $target(scan_first_port) + $target(scan_chains)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index has no scan_in\[$index\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set ends {}
  while {$net ne "NULL"} {
    set next {}
    set ends {}
    foreach load [reach $net] {
      if {[string match *ITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      } elseif {[string match *BTerm* $load]} {
        lappend ends [$load getName]
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $index passes $name twice"
      break
    }
    dict set scan_flops $name [expr {$index + 1}]
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {"scan_out\[$index\]" ni $ends} {
    fail "chain $index does not end on scan_out\[$index\]"
  }
  foreach pattern $target(synchronizer_first_stages) {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
  lappend lengths $length
}
set unchained [llength [lmap {name chain} $scan_flops {expr {$chain ? [continue] : $name}}]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths $lengths differ by more than one flop"
}
puts "check: chains $lengths"

foreach failure $failures {
  puts "check: FAIL $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] failures against $::env(CHECK_TARGETS)"
  exit 1
}
puts "check: PASS $::env(CHECK_DB) against $::env(CHECK_TARGETS)"
