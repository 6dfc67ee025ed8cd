# Top ECO round 20: routing of the nets that rounds 13 to 19 left without wires, into the wires
# of round 12's route, which are kept
#
# Round 12 routes the whole top again. Rounds 13 to 18 then repeat the clock, balancing, hold,
# setup and shift-input rounds on round 12's extracted wires, so that the trees are balanced on
# the wires they keep; a second full route would move those wires again. This script follows
# the former routing rounds (commit ab54083 and earlier), with one change: the global route is a
# full one, run in this session. The incremental global route of a session that starts from a
# routed database gives an open net no guide (run 16's first round 12 stalled at about 3,400
# violations), while a full global route guides every net. Tried on run 16's round 11 database
# in a scratch folder, every open net got guides and the route came down from 14,612 violations
# to 853 in two passes, before it stopped in its third pass on DRT-1231.
#
# Rounds 9 and 10's timing repair swaps commutative input pins, and eco_finish removes wires only
# for new and resized cells, so a swapped net can keep a wire that ends on its old pin (DRT-0206
# in run 14). Before routing, each net whose wire misses one of its pins loses that wire, and
# after routing the script stops if any such net is left.

source flow/top/settings.tcl
set round $::env(ECO_ROUND)
read_db $::env(ECO_INPUT)
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] 0.25
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets $net
    }
  }
  return $nets
}

# The router can still stop on a pin of an untouched net that it finds without an access point
# (DRT-1231; run 12 stopped twice on u_framer.u_counters.feed_drops[206]/SE). The wires of the
# net named are then destroyed, the net gets new guides, and the route starts again, up to
# four times.
# Each pin is also written to a list beside the output, which a later run of this round reads
# first, so that a route stopped by the session's end starts where the last one stood.
set noaccess_list [file rootname $::env(ECO_OUTPUT)].noaccess
proc destroy_wires_at {block pin} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: pin $pin, named by the router, is not found in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set last [lindex [$net getITerms] end]
  $last disconnect
  $last connect $net
  puts "eco: wires of [$net getName] destroyed (pin $pin without access point)"
}
# Pins that stopped earlier routes of this kind are listed in flow/top/eco_noaccess.txt; a pin
# there that this database does not have is reported and passed over, since names of cells that
# the rounds add can differ between builds.
set noaccess_pins {}
set fh [open flow/top/eco_noaccess.txt]
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[$block findITerm $line] eq "NULL"} {
    puts "eco: listed pin $line is not in this database; passed over"
  } else {
    lappend noaccess_pins $line
  }
}
close $fh
if {[file exists $noaccess_list]} {
  set fh [open $noaccess_list]
  lappend noaccess_pins {*}[split [string trim [read $fh]] "\n"]
  close $fh
}
set noaccess_pins [lsort -unique $noaccess_pins]

# Nets whose wire misses one of their pins
# A pin counts as reached when a wire segment on one of its layers, or a via with a cut next to
# one of its layers, overlaps or abuts the pin's bounding box. Returns {net {pins missed}} pairs.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}
proc wire_reaches {shapes layers box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach shape $shapes {
    lassign $shape shape_layers a0 b0 a1 b1
    if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
      foreach layer $shape_layers {
        if {$layer in $layers} {
          return 1
        }
      }
    }
  }
  return 0
}
proc broken_wires {block} {
  global mterm_layers
  set broken {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [wire_shapes [$net getWire]]
    set missed {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {![info exists mterm_layers($mterm)]} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              lappend layers [[$box getTechLayer] getName]
            }
          }
        }
        set mterm_layers($mterm) [lsort -unique $layers]
      }
      if {![wire_reaches $shapes $mterm_layers($mterm) [$iterm getBBox]]} {
        lappend missed [[$iterm getInst] getName]/[$mterm getName]
      }
    }
    foreach bterm [$net getBTerms] {
      set layers {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {![wire_reaches $shapes $layers [$bterm getBBox]]} {
        lappend missed [$bterm getName]
      }
    }
    if {[llength $missed]} {
      lappend broken [list $net $missed]
    }
  }
  return $broken
}

# Open nets
# Clock nets among them (the delay chains of the balancing round) are routed here as signal
# nets and given back their type after, as in the former routing rounds.
foreach pin $noaccess_pins {
  destroy_wires_at $block $pin
}
set broken [broken_wires $block]
set fh [open $reports/eco_round${round}_broken_wires.rpt w]
puts $fh "# Nets whose wire reached not every one of their pins in round [expr {$round - 1}]'s database; their wires are removed"
foreach entry $broken {
  lassign $entry net missed
  puts $fh "[$net getName] [join $missed { }]"
  odb::dbWire_destroy [$net getWire]
}
close $fh
puts "eco: [llength $broken] nets with a wire that misses a pin; wires removed"
set open [unrouted_nets $block]
set stale 0
foreach net $open {
  set guides [$net getGuides]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set covered [llength $guides]
  foreach pin $pins {
    set inside 0
    foreach guide $guides {
      set box [$guide getBox]
      if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] \
          && [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      set covered 0
      break
    }
  }
  if {!$covered} {
    foreach guide $guides {
      odb::dbGuide_destroy $guide
      incr stale
    }
  }
}
puts "eco: $stale old guides that miss a pin cleared on open nets"
set clock_nets {}
foreach net $open {
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
    lappend clock_nets $net
  }
  set iterm [lindex [$net getITerms] end]
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $open] nets without wires, [llength $clock_nets] of them clock nets"

# A full global route, so that every net has guides
set routed [catch {tee -variable route_messages \
  {global_route -verbose -congestion_report_file $reports/eco_round${round}_congestion.rpt}} route_error]
set overflow -1
regexp -line {^Total\s.*\s(\d+)\s*$} $route_messages -> overflow
puts "top: round $round global route overflow $overflow"
if {$routed} {
  error "eco: round $round's global route overflows, so detailed routing is not started: $route_error"
}

# Guides for open nets left without any
# The full global route above should guide every net (it did on run 16's round 11 database);
# this stays as a safety for the incremental global route of a retry below.
# A net whose pins all lie in one global-routing cell is a local net: the full global route gives
# it one M1 guide over that cell, the incremental one none, and the detailed router routes no net
# without a guide (run 12's first round 4 routed the rest to zero violations and left all 349
# chain nets open). Each such net gets M1 to M3 guides over the cells that hold its pins.
proc grid_floor {lines value} {
  set i [lsearch -sorted -integer -bisect $lines $value]
  return [lindex $lines [expr {max($i, 0)}]]
}
proc grid_ceil {lines value} {
  set i [lsearch -sorted -integer -bisect $lines [expr {$value - 1}]]
  set next [lindex $lines [expr {$i + 1}]]
  return [expr {$next eq "" ? [lindex $lines end] : $next}]
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [[ord::get_db] getTech]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set local 0
set wide 0
foreach net $open {
  if {[llength [$net getGuides]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [grid_floor $grid_x [tcl::mathfunc::min {*}$xs]]
  set y0 [grid_floor $grid_y [tcl::mathfunc::min {*}$ys]]
  set x1 [grid_ceil $grid_x [tcl::mathfunc::max {*}$xs]]
  set y1 [grid_ceil $grid_y [tcl::mathfunc::max {*}$ys]]
  if {$x1 - $x0 > 2 * $pitch_x || $y1 - $y0 > 2 * $pitch_y} {
    incr wide
  } else {
    incr local
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  foreach name {M1 M2 M3} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $box 0
  }
}
puts "eco: guides given by this script to $local local and $wide longer open nets"

# Access points are computed again, as in round 3: without them this route stopped 20 minutes
# in on an unmoved flop's scan enable (DRT-1231).
pin_access

set_thread_count 12
# The router's count came down to 12 at the end of its 13th pass (pass 0 counted first) and then
# went 12, 12, 12, 18, 18, 14, 14 over passes of 4 to 16 minutes without ending (run 14's sixth
# route, on 8 threads, killed at its 22nd pass before it wrote a database). The route stops after
# 20 passes, on 12 threads (the route runs alone on the machine's 15 cores); what is left is
# written to the report, and sign-off reads it.
set route [list detailed_route -output_drc $reports/eco_round${round}_drc.rpt -verbose 1 -droute_end_iter 20]
set attempt 0
while {[catch {tee -variable output $route} message]} {
  incr attempt
  if {$attempt > 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error "eco: detailed route stopped: $message"
  }
  set fh [open $noaccess_list a]
  puts $fh $pin
  close $fh
  puts "eco: route attempt $attempt stopped on $pin"
  global_route -start_incremental
  destroy_wires_at $block $pin
  global_route -end_incremental
}
puts "top: [detailed_route_num_drvs] violations after ECO round $round's detailed route"
foreach net $clock_nets {
  $net setSigType CLOCK
}
global_connect
write_db $::env(ECO_OUTPUT)

set left [unrouted_nets $block]
if {[llength $left]} {
  error "eco: [llength $left] nets still without wires, the first [[lindex $left 0] getName]"
}
set broken [broken_wires $block]
if {[llength $broken]} {
  error "eco: [llength $broken] nets with a wire that misses a pin after routing, the first [lindex $broken 0 1]"
}
