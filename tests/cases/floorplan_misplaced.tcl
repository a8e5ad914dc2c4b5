# A placed slice with two floorplan faults, for scripts/check_floorplan.tcl to reject:
# the first record SRAM turned to face the core edge, and one slot-channel pin on the east edge.
#   INPUT=build/amu_slice/7_place.odb OUTPUT=build/floorplan-check/misplaced.odb openroad -no_init -exit tests/cases/floorplan_misplaced.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

set sram ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] eq "MY" } {
    set sram $inst
    break
  }
}
if { $sram eq "" } {
  error "no mirrored fakeram_256x64 to turn"
}
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setLocation [[$block getCoreArea] xMin] [$box yMin]

set pin [lindex [[$block findBTerm sc_req_valid] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set die [$block getDieArea]
set width [expr { [$pin_box xMax] - [$pin_box xMin] }]
set bottom [$pin_box yMin]
set top [$pin_box yMax]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer [expr { [$die xMax] - $width }] $bottom [$die xMax] $top

file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
