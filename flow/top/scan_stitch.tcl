# Scan chains of the top, by location
# The top's scan flops lie in the south and north bands. One path walks the south band from west
# to east in columns, down one and up the next, and comes back through the north band from east
# to west. It is cut into $scan_chain_count chains of equal length from $scan_first_port on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 6.0
set band_split [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]

set south {}
set north {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {int($x / ($column_width * $dbu))}]
  if {$y < $band_split} {
    # down even columns, up odd ones
    set key [expr {$column % 2 ? $y : -$y}]
    lappend south [list $inst $column $key]
  } else {
    # east to west, up even columns, down odd ones
    set key [expr {$column % 2 ? -$y : $y}]
    lappend north [list $inst [expr {-$column}] $key]
  }
}
set path {}
foreach band [list $south $north] {
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $band]] {
    lappend path [lindex $entry 0]
  }
}
set flop_count [llength $path]

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [expr {$scan_first_port + $index}]
  set order [lrange $path [expr {$index * $flop_count / $scan_chain_count}] \
    [expr {($index + 1) * $flop_count / $scan_chain_count - 1}]]

  # scan_in, then each QN into the next SI
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # scan_out, in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$port getNet]
  $port connect $net
  if {$constant ne "NULL" && [llength [$constant getBTerms]] == 0} {
    foreach iterm [$constant getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$constant getITerms]] == 0} {
      odb::dbNet_destroy $constant
    }
  }
  puts "scan: chain $chain has [llength $order] flops"
}
