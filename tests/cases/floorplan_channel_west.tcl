# Revision B with two floorplan faults, for scripts/check_floorplan.tcl to reject: channel 3's
# sc3_req_valid pin back on the west edge, and its net run on M2 through the keep-out.
#   INPUT=build/amu_b/final.odb OUTPUT=build/floorplan-check-cases/channel_west.odb openroad -no_init -exit tests/cases/floorplan_channel_west.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

set bterm [$block findBTerm sc3_req_valid]
if { $bterm == "NULL" } {
  error "no sc3_req_valid port"
}
set pin [lindex [$bterm getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set width [expr { [$pin_box xMax] - [$pin_box xMin] }]
set depth [expr { [$pin_box yMax] - [$pin_box yMin] }]
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer [$die xMin] $middle [expr { [$die xMin] + $depth }] [expr { $middle + $width }]

# A path added to the net's route from the die's south-east corner, well inside the keep-out
set net [$bterm getNet]
set wire [$net getWire]
if { $wire == "NULL" } {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
set inset 5000
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint [expr { [$die xMax] - 20000 }] [expr { [$die yMin] + $inset }]
$encoder addPoint [expr { [$die xMax] - $inset }] [expr { [$die yMin] + $inset }]
$encoder end

file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
