# The top's shift constraints with one case value on a port that does not exist, for
# scripts/flat_timing.tcl to reject: a renamed scan enable would leave every flop on its D input.
#   MODE=shift CORNER=SS SDC=tests/cases/flat_shift_unmatched.sdc sta -no_init -exit scripts/flat_timing.tcl
source constraints/amu_shift.sdc
set_case_analysis 1 [get_ports scan_enable]
