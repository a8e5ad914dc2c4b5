# A partition SPEF with every other net left out, for scripts/flat_timing.tcl to reject:
# the design name still matches, but half of the partition's drivers have no parasitics.
#   INPUT=build/own-checks/placed/amu_slice.spef OUTPUT=build/own-checks/cases/amu_slice_half.spef tclsh tests/cases/flat_spef_half.tcl
set input [open $::env(INPUT)]
file mkdir [file dirname $::env(OUTPUT)]
set output [open $::env(OUTPUT) w]

set count 0
set keep 1
set dropped 0
while { [gets $input line] >= 0 } {
  if { [string match "\*D_NET *" $line] } {
    set keep [expr { [incr count] % 2 }]
    incr dropped [expr { !$keep }]
  }
  if { $keep } {
    puts $output $line
  }
  if { [string match "\*END*" $line] } {
    set keep 1
  }
}
close $input
close $output
if { $dropped == 0 } {
  error "$::env(INPUT) holds no net"
}
puts "left out $dropped of $count nets"
