# Timing views of the top (corners from $corners), read before the design
source flow/common/kit.tcl

# SRAM views, typical only
read_liberty $library_folder/fakeram_256x64.lib
read_liberty $library_folder/fakeregfile_128x64.lib

# lane abstract
read_liberty $::env(TOP_LANE_LIB)
