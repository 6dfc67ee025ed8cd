# Port buffers left behind by the scan stitch
# Until the stitch itself removes them, the buffer that carried the RTL's constant to a scan_out
# port stays on a net without loads, and that net keeps the port's name, so a written netlist
# gets two drivers on the port. Each such buffer goes, with its tie cell when nothing else
# uses it.
set block [ord::get_db_block]
set dangling {}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set input [[$buffer findITerm A] getNet]
  set tie ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq ""} {
    continue
  }
  lappend dangling [list $buffer $net $input $tie]
}
foreach entry $dangling {
  lassign $entry buffer net input tie
  puts "cleanup: [$buffer getName] on [$net getName] removed"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  if {[llength [$input getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $input
  }
}
puts "cleanup: [llength $dangling] dangling scan port buffers removed"
