# Timing views of the top (corners from $corners), read before the design
source flow/common/kit.tcl

# SRAM views, typical only, and the lane's view at each corner
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scene $library_folder/fakeram_256x64.lib
  read_liberty {*}$scene $library_folder/fakeregfile_128x64.lib
  read_liberty {*}$scene [regsub {_SS\.lib$} $::env(TOP_LANE_LIB) _$corner.lib]
}
