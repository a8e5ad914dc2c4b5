# One scan flop with its scan enable tied low, for scripts/scan_shift.sh to reject: that flop
# loads its D input while shifting, which the trace of the chain does not see.
#   scripts/scan_shift.sh amu_slice DATABASE=build/amu_slice/7_place.odb EDIT=tests/cases/scan_tied_enable.tcl
set db [ord::get_db]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [$inst getName]
  }
}
if { [llength $flops] == 0 } {
  error "no scan flop to break"
}
set flop [$block findInst [lindex [lsort $flops] [expr { [llength $flops] / 2 }]]]

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "scan enable of [$flop getName] tied low"
