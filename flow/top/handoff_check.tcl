# Port slack of the final layout under one SDC at the corner in TOP_CORNER (writes $::env(SLACK_FILE)):
# setup at the slow corner, hold at the fast

set corner $::env(TOP_CORNER)
set corners [list $corner]
source flow/top/views.tcl
set final_folder [expr {[info exists ::env(FINAL_FOLDER)] ? $::env(FINAL_FOLDER) : "$::env(TOP_BUILD)/final"}]
read_db $final_folder/lakeshore_mdp.odb
read_spef $final_folder/lakeshore_mdp_$corner.spef

set ::clock_tree_built 1
set sdc_file $::env(SLACK_SDC)
source flow/common/read_constraints.tcl
sta::worst_slack -max

set property [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
set channel [open $::env(SLACK_FILE) w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set slack [get_property [get_ports $port] $property]
  if {[string is double -strict $slack] && abs($slack) < 1e6} {
    puts $channel [format "%s %.2f" $port $slack]
  }
}
close $channel
