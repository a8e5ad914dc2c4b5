# The top's shift constraints with hold cut through every partition copy's scan inputs, for
# scripts/flat_timing.tcl to reject: the crossings that the partitions' slow views hide go untimed.
#   MODE=shift CORNER=SS SDC=tests/cases/flat_shift_crossing_cut.sdc sta -no_init -exit scripts/flat_timing.tcl
source constraints/amu_shift.sdc
foreach level {amu_slice amu_exchange} {
  foreach copy [get_cells -filter "ref_name == $level" *] {
    set_false_path -hold -through [get_pins "[get_full_name $copy]/scan_in*"]
  }
}
