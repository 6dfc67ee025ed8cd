# Top fill and hand-off files, from the routed top unless FINAL_DB names another

set design lakeshore_mdp
set input_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$::env(TOP_BUILD)/routed.odb"}]
set final_folder [expr {[info exists ::env(FINAL_FOLDER)] ? $::env(FINAL_FOLDER) : "$::env(TOP_BUILD)/final"}]
source flow/common/finish.tcl
