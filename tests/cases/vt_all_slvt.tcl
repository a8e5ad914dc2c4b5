# A placed slice with every LVT cell swapped for its SLVT twin, for scripts/vt_share.tcl to reject:
# the four copies then make up more than half of the design's cells. The flow reads all three
# flavours' LEF, so the twins are in the database already.
#   INPUT=build/amu_slice/7_place.odb OUTPUT=build/own-checks/cases/slice_slvt.odb openroad -no_init -exit tests/cases/vt_all_slvt.tcl
read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin] } {
    continue
  }
  set master [$db findMaster $twin]
  if { $master != "NULL" && [$inst swapMaster $master] } {
    incr swapped
  }
}
if { $swapped == 0 } {
  error "no LVT cell to swap"
}
puts "swapped $swapped cells to SLVT"
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
