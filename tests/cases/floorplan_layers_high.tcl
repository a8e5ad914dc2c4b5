# A slice with wires above its layers, for scripts/check_floorplan.tcl to reject:
# a VDD strap on M8 across the core, and the slot channel's sc_req_valid net rerouted on M6.
#   INPUT=build/amu_slice/final.odb OUTPUT=build/floorplan-check-cases/layers_high.odb openroad -no_init -exit tests/cases/floorplan_layers_high.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]

set supply [$block findNet VDD]
if { $supply == "NULL" } {
  error "no VDD net"
}
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire [$tech findLayer M8] [$core xMin] $middle [$core xMax] [expr { $middle + 1600 }] STRIPE

# The net's own route, if any, goes, so the M6 path is all it has.
set net [[$block findBTerm sc_req_valid] getNet]
set wire [$net getWire]
if { $wire != "NULL" } {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [$core xMin] $middle
$encoder addPoint [expr { [$core xMin] + 10000 }] $middle
$encoder end

file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
