# Report file and verdict line of the project's own checks (openroad or sta)

# An input from the environment, or its default
proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_line {text} {
  lappend ::check_lines $text
}

proc check_miss {text} {
  lappend ::check_misses $text
}

proc check_need_file {file} {
  if {![file readable $file]} {
    error "missing file $file"
  }
}

# Runs the body at global level and ends the session with the verdict. An error in the body
# is a miss, so a missing file or a failing command never passes. A crash of the tool leaves
# no verdict line, which run_check.sh counts as a failure.
proc check_run {name report_file body} {
  set ::check_lines {}
  set ::check_misses {}
  file delete $report_file
  if {[catch {uplevel #0 $body} message]} {
    check_miss "stopped: [lindex [split $message \n] 0]"
  }
  if {[check_setting CHECK_DEVELOPMENT 0] eq "1"} {
    set name "$name (development inputs, not for sign-off)"
  }
  if {[llength $::check_misses]} {
    set shown [join [lrange $::check_misses 0 4] {; }]
    if {[llength $::check_misses] > 5} {
      append shown "; and [expr {[llength $::check_misses] - 5}] more in $report_file"
    }
    set verdict "$name: FAIL, [llength $::check_misses] missed: $shown"
  } else {
    set verdict "$name: PASS"
  }
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  foreach line $::check_lines {
    puts $channel $line
  }
  puts $channel $verdict
  close $channel
  puts [join $::check_lines \n]
  puts $verdict
  exit [expr {[llength $::check_misses] ? 1 : 0}]
}
