# Case for scripts/disturbance.tcl: a block of 200 placed inverters and buffers, written as
# revision A (base.odb) and as an unchanged revision B (same.odb) into $::env(WORK)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip case]
$block setDieArea [odb::Rect x 0 0 40000 40000]
set masters [list [$db findMaster INVx1_ASAP7_75t_L] [$db findMaster BUFx2_ASAP7_75t_L]]
for { set index 0 } { $index < 200 } { incr index } {
  set inst [odb::dbInst_create $block [lindex $masters [expr { $index % 2 }]] "cell$index"]
  $inst setLocation [expr { 1080 * ($index % 20) }] [expr { 270 * ($index / 20) }]
  $inst setPlacementStatus PLACED
}
write_db $::env(WORK)/base.odb
write_db $::env(WORK)/same.odb
