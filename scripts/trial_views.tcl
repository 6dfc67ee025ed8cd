# Netlist and estimated parasitics of an unfinished database, for trying the flat checks (openroad)

source scripts/check_report.tcl

# Estimated parasitics are no sign-off input, so only a development run may write them.
if {[check_setting CHECK_DEVELOPMENT 0] ne "1"} {
  error "trial views: estimated parasitics are for development runs only (CHECK_DEVELOPMENT=1)"
}
set database $::env(CHECK_DB)
set folder [check_setting CHECK_TRIAL build/checks_trial]
check_need_file $database

set corners SS
source flow/common/kit.tcl
set_thread_count 3
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeregfile_128x64.lib
if {[info exists ::env(TOP_LANE_LIB)]} {
  read_liberty $::env(TOP_LANE_LIB)
}
read_db $database
source flow/common/estimates.tcl

# One parasitics file serves both corners, since the kit has one set of wire resistance and capacitance.
set name [[ord::get_db_block] getName]
file mkdir $folder
write_verilog $folder/$name.v
estimate_parasitics -placement -spef_file $folder/${name}_SS.spef
file copy -force $folder/${name}_SS.spef $folder/${name}_FF.spef
puts "trial views: $folder/$name.v, $folder/${name}_SS.spef and _FF.spef from $database (estimated parasitics)"
