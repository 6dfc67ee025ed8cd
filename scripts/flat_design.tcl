# Flat lakeshore_mdp in sta: both levels' netlists and parasitics, the top's constraints of one mode, one corner

set corner [check_setting CHECK_CORNER SS]
set mode [check_setting CHECK_MODE func]
set lane_netlist [check_setting CHECK_LANE_NETLIST build/lane/final/mdp_lane.v]
set top_netlist [check_setting CHECK_TOP_NETLIST build/top/final/lakeshore_mdp.v]
set lane_spef [check_setting CHECK_LANE_SPEF build/lane/final/mdp_lane_$corner.spef]
set top_spef [check_setting CHECK_TOP_SPEF build/top/final/lakeshore_mdp_$corner.spef]
set sdc_file [check_setting CHECK_SDC flow/top/$mode.sdc]
set lane_count [check_setting CHECK_LANES 8]
if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
set missing [lmap file [list $lane_netlist $top_netlist $lane_spef $top_spef $sdc_file] {
  expr {[file readable $file] ? [continue] : $file}
}]
if {[llength $missing]} {
  error "missing file [join $missing {, }]"
}
check_line "inputs: $top_netlist, $lane_netlist, $top_spef, $lane_spef, $sdc_file"

# Kit Liberty at one corner
# kit.tcl is written for openroad, where two of its commands have other names than in sta.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set corners [list $corner]
source flow/common/kit.tcl
set_thread_count 3

# SRAM views, typical only, as the top's flow reads them
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeregfile_128x64.lib

# Runs the body with its output into a variable. Unlike with_output_to_variable, an error stops.
proc capture_output {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
}

# Netlists, linked flat
# A cell that no Liberty or netlist defines becomes an untimed black box. Only taps, fill and
# decaps, which have no timing, may do so.
read_verilog $lane_netlist
read_verilog $top_netlist
capture_output link_messages {
  link_design lakeshore_mdp
}
set physical_only {}
foreach line [split $link_messages \n] {
  if {[regexp {module (\S+) not found} $line -> master] && [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_only $master
  } elseif {[regexp {[Ww]arning|[Ee]rror} $line]} {
    error "link: $line"
  }
}
if {[llength $physical_only]} {
  check_line "link: [join [lsort -unique $physical_only] {, }] left without timing"
}
set lanes [get_cells -quiet u_lane_*]
if {[llength $lanes] != $lane_count} {
  error "found [llength $lanes] lane instances u_lane_*, expected $lane_count"
}
foreach lane $lanes {
  if {[get_property $lane ref_name] ne "mdp_lane" || ![get_property $lane is_hierarchical]} {
    error "[get_full_name $lane] is not the lane netlist's mdp_lane"
  }
}

# Parasitics, the lanes' at their instance paths
capture_output spef_messages {
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
}
puts -nonewline $spef_messages
if {[regexp -line {^.*([Ww]arning|[Ee]rror).*$} $spef_messages unread]} {
  error "parasitics: $unread"
}
capture_output annotation {
  report_parasitic_annotation -report_unannotated
}

# Drivers whose net has no load, such as the tree's dummy loads and unused SRAM outputs, need
# no parasitics. Every other driver must have its net annotated to every load.
proc has_load {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "parasitics: no pin or port $name"
  }
  return [expr {[llength [get_fanout -from $object -flat -pin_levels 1]] > 1}]
}
set section ""
set unannotated {}
set partial {}
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    lappend counts $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "unannotated" && [has_load $driver]} {
      lappend unannotated $driver
    } elseif {$section eq "partially unannotated"} {
      lappend partial $driver
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    error "parasitics: unread line in the annotation report: $line"
  }
}
if {[llength $counts] != 2} {
  error "parasitics: report_parasitic_annotation printed no counts"
}
check_line "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially annotated\
  ([lindex $counts 0] unannotated drivers in all, the others without load)"
foreach driver [lrange [concat $unannotated $partial] 0 19] {
  check_line "parasitics: missing at $driver"
}
if {[llength $unannotated] + [llength $partial] > 0} {
  check_miss "[expr {[llength $unannotated] + [llength $partial]}] loaded drivers without full parasitics, first [lindex [concat $unannotated $partial] 0]"
}

# Constraints after the trees
set ::clock_tree_built 1
capture_output sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages
if {[regexp -line {^.*(not found|[Ee]rror).*$} $sdc_messages unmatched]} {
  error "constraints: $unmatched"
}

# SRAM derate as read
# The SRAM views are typical only, so the specification asks for 10% on their cell delays.
set srams [get_cells -quiet -filter "ref_name =~ fake*"]
if {[llength $srams]} {
  set read_back [check_setting CHECK_REPORTS build/checks]/flat_${mode}_${corner}.sdc
  file mkdir [file dirname $read_back]
  write_sdc -no_timestamp $read_back
  set channel [open $read_back]
  set constraints [read $channel]
  close $channel
  foreach master [lsort -unique [lmap sram $srams {get_property $sram ref_name}]] {
    foreach {side factor} {early 0.9 late 1.1} {
      if {![regexp -line "^set_timing_derate -cell_delay -$side (\[0-9.\]+) .*$master" $constraints -> found] ||
          abs($found - $factor) > 1e-6} {
        check_miss "$master has no $side cell derate of $factor"
      }
    }
  }
  check_line "srams: [llength $srams], derates as read in $read_back"
}
