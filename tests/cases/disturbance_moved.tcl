# Case for scripts/disturbance.tcl: revision A's base.odb with four cells moved, one resized,
# one added and one removed, 7 of 200 (3.5%), written as moved.odb
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_db $::env(WORK)/base.odb
set db [ord::get_db]
set block [ord::get_db_block]
foreach name {cell3 cell40 cell77 cell150} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + 540 }] $y
}
[$block findInst cell8] swapMaster [$db findMaster INVx2_ASAP7_75t_L]
set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] cell200]
$inst setLocation 30000 30000
$inst setPlacementStatus PLACED
odb::dbInst_destroy [$block findInst cell199]
write_db $::env(WORK)/moved.odb
