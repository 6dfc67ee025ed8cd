# Port slacks under the hand-off SDC against the project's SDC (tclsh handoff_compare.tcl LIMIT_PS PROJECT HANDOFF)

lassign $argv limit project_file handoff_file
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> port slack]} {
      error "unparsed line in $file: $line"
    }
    dict set slacks $port $slack
  }
  close $channel
  return $slacks
}
set project [read_slacks $project_file]
set handoff [read_slacks $handoff_file]
set worst 0.0
set failures 0
dict for {port slack} $project {
  if {![dict exists $handoff $port]} {
    puts "handoff: $port has slack [format %.2f $slack] ps under the project's SDC and none under the hand-off SDC"
    incr failures
    continue
  }
  set difference [expr {[dict get $handoff $port] - $slack}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  if {abs($difference) > $limit} {
    puts [format "handoff: %s slack %.2f ps under the hand-off SDC, %.2f ps under the project's" $port [dict get $handoff $port] $slack]
    incr failures
  }
}
if {[dict size $handoff] != [dict size $project]} {
  puts "handoff: [dict size $handoff] timed ports under the hand-off SDC, [dict size $project] under the project's"
  incr failures
}
puts [format "handoff: %d ports compared, largest difference %.2f ps, limit %.2f ps" [dict size $project] $worst $limit]
exit [expr {$failures ? 1 : 0}]
