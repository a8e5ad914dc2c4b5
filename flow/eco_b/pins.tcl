# Revision B: slot channel 3's pins from the west edge to the north edge
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set slice [lindex [slices] 3]

# Each pin follows its slice pin, highest slice pin westmost, so that the
# top's wires (down on M7 over the slice, west on M6, down to the slice's
# M4 pin in the strip west of it) never cross. M5 and M7 take turns, each at
# 0.384 um, from the slice's west edge on.
set ports [ports_matching {^sc3_}]
if { [llength $ports] != 430 } {
  error "expected 430 channel 3 ports, found [llength $ports]"
}
set order {}
foreach port $ports {
  regsub {^sc3_} $port sc_ pin
  set iterm [$slice findITerm $pin]
  if { $iterm == "NULL" } {
    error "no slice pin $pin for $port"
  }
  set box [$iterm getBBox]
  lappend order [list $port [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set order [lsort -integer -decreasing -index 1 $order]

set layers {M5 M7}
set pitch 0.384
set start [expr { [[$slice getBBox] xMin] / 1000.0 + 1.152 }]
set north [expr { [$die yMax] / 1000.0 }]
set index 0
foreach entry $order {
  set port [lindex $entry 0]
  set layer [lindex $layers [expr { $index % 2 }]]
  set x [expr { $start + ($index / 2) * $pitch + ($index % 2) * $pitch / 2 }]
  place_pin -pin_name $port -layer $layer -location [list $x $north] -force_to_die_boundary
  incr index
}
set last [expr { $start + (($index - 1) / 2) * $pitch + $pitch / 2 }]
puts [format "channel 3: %d pins on the north edge from x %.3f to %.3f um" $index $start $last]

# Every other pin stays where revision A put it.
foreach bterm [$block getBTerms] {
  if { [string match sc3_* [$bterm getName]] } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
      error "[$bterm getName] lost its place"
    }
  }
}

write_db $::env(OUTPUT)
