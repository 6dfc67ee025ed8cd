# Lane database with half of its cells in SLVT, for the physical check's self-test (openroad)

set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
read_lef $lef_folder/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_folder/asap7sc7p5t_28_SL_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] mdp_lane]

# One row of 116 sites, which 20 inverters of 3 sites fill to 52%
set site [[$db findMaster INVx1_ASAP7_75t_L] getSite]
odb::dbRow_create $block row_0 $site 0 0 R0 HORIZONTAL 116 54
set die [odb::Rect]
$die init 0 0 6264 270
$block setDieArea $die
$block setCoreArea $die
for {set index 0} {$index < 20} {incr index} {
  set flavour [expr {$index % 2 ? "SL" : "L"}]
  set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] inverter_$index]
  $inst setLocation [expr {$index * 162}] 0
  $inst setPlacementStatus PLACED
}

write_db $::env(CHECK_DB)
