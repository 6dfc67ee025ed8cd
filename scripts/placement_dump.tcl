# Writes one line per placed instance (group, x0, y0, x1, y1 in um) for layout_picture.py.
#   DUMP_DB=... DUMP_OUT=... openroad -exit scripts/placement_dump.tcl
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_OUT) w]

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]

  # Group by the first level of hierarchy, physical cells apart
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set group tap
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^(u_[a-z]+)} $name -> unit]} {
    set group $unit
  } else {
    set group other
  }

  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
