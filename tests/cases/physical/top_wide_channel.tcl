# Top database whose lanes 3 and 4 stand 20 um apart, for the physical check's self-test (openroad)

set lef_folder $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_folder/asap7_tech_1x_201209.lef
read_lef $lef_folder/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] lakeshore_mdp]

# Lanes of 10 x 10 um, 12 um apart but for one channel
set library [odb::dbLib_create $db lanes [$db getTech]]
set lane [odb::dbMaster_create $library mdp_lane]
$lane setWidth 10000
$lane setHeight 10000
$lane setType BLOCK
$lane setFrozen
set x 0
for {set index 0} {$index < 8} {incr index} {
  set inst [odb::dbInst_create $block $lane u_lane_$index]
  $inst setLocation $x 0
  $inst setPlacementStatus FIRM
  set x [expr {$x + 10000 + ($index == 3 ? 20000 : 12000)}]
}

# Core over the row, and some LVT cells beside it
set die [odb::Rect]
$die init 0 0 [expr {$x - 12000}] 10270
$block setDieArea $die
$block setCoreArea $die
for {set index 0} {$index < 20} {incr index} {
  set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] inverter_$index]
  $inst setLocation [expr {$index * 162}] 10000
  $inst setPlacementStatus PLACED
}

write_db $::env(CHECK_DB)
