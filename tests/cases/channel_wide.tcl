# A placed top with the second slice moved 6.48 um north, for scripts/utilization.tcl to reject:
# the channel below it widens from 8.64 to 15.12 um and holds no more logic than before.
#   INPUT=build/amu/7_place.odb OUTPUT=build/own-checks/cases/channel_wide.odb openroad -no_init -exit tests/cases/channel_wide.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "amu_slice" } {
    lappend slices $inst
  }
}
set slices [lsort -command { apply {{a b} { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }} } } $slices]
if { [llength $slices] != 4 } {
  error "expected four amu_slice instances"
}
set slice [lindex $slices 1]
lassign [$slice getLocation] x y
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
$slice setLocation $x [expr { $y + 6480 }]
$slice setPlacementStatus $status
puts "moved [$slice getName] north by 6.48 um"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
