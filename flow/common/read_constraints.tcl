# Reads $sdc_file and stops on a name that matches nothing
set sdc_messages ""
set sdc_failed [catch {tee -variable sdc_messages -quiet [list read_sdc $sdc_file]} sdc_error]
puts -nonewline $sdc_messages
if {$sdc_failed} {
  error "constraints: $sdc_file stopped at $sdc_error"
}
if {[regexp -line {^.*not found.*$} $sdc_messages unmatched]} {
  error "constraints: a name in $sdc_file matches nothing: $unmatched"
}
