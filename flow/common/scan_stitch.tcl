# Scan chains by location
# The scan flops are cut into $scan_chain_count strips of equal count from
# west to east. Strip N takes the ports scan_in and scan_out of index
# $scan_first_port + N. Each strip is walked in an even number of
# columns, down the first and up the next, so that a chain starts and ends
# near the north edge, where scan_in and scan_out are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 3.0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set strip_width [expr {double([[$block getCoreArea] dx]) / $dbu / $scan_chain_count}]
set columns [expr {2 * max(1, round($strip_width / $column_width / 2))}]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $flop_count / $scan_chain_count}] \
    [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $strip [expr {$column * [llength $strip] / $columns}] \
      [expr {($column + 1) * [llength $strip] / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -increasing -index 2 $part]
    }
  }

  # scan_in, then each QN into the next SI
  set index [expr {$scan_first_port + $chain}]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # scan_out, in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$index\]"]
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
  puts "scan: chain $index has [llength $order] flops"
}
