# Lane fill and hand-off files, from build/lane/eco2.odb unless FINAL_DB names another

set design mdp_lane
set input_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "build/lane/eco2.odb"}]
set final_folder [expr {[info exists ::env(FINAL_FOLDER)] ? $::env(FINAL_FOLDER) : "build/lane/final"}]
source flow/common/finish.tcl
