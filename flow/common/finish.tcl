# Fill and hand-off files of a routed $design, from $input_db into $final_folder

set_thread_count 4
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $input_db
file mkdir $final_folder
set block [ord::get_db_block]

source flow/common/scan_port_cleanup.tcl

# Fill
# Decap and filler cells take every gap in the rows. The filler placer keeps
# each gap to the threshold implant of its neighbours, so every flavour's
# cells are offered.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Cells by kind
array set count {logic 0 macro 0 tap 0 decap 0 filler 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType]/[$master getName] {
    BLOCK* { incr count(macro) }
    CORE_WELLTAP/* { incr count(tap) }
    CORE_SPACER/DECAP* { incr count(decap) }
    CORE_SPACER/* { incr count(filler) }
    default { incr count(logic) }
  }
}
puts "$design: $count(logic) cells, $count(macro) macros, $count(tap) taps,\
  $count(decap) decaps, $count(filler) fillers"
report_design_area

# Database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches.
# The netlist leaves out the supplies and every physical-only cell.
write_db $final_folder/$design.odb
write_def $final_folder/$design.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $final_folder/$design.v

# Parasitics
# The kit's extraction rules hold a single RC model, so the three corners'
# files are one extraction under each corner's name. The extractor only warns
# about a layout without wires, so a missing SPEF stops the stage here.
set spef $final_folder/${design}_SS.spef
file delete $spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
file delete $design.totCap
if {![file exists $spef]} {
  error "$design: extraction wrote no SPEF"
}
file copy -force $spef $final_folder/${design}_TT.spef
file copy -force $spef $final_folder/${design}_FF.spef
