# Bump feed points for sign-off's drop analysis (prints [power] sources)
#
# The package puts a 16 um bump every 43.2 um each way over the block,
# VDD and VSS in a checkerboard, and the chip's upper metal takes each
# bump straight down to the top's M7 straps under it, the block's supply
# pins. Each bump feeds the M7 straps of its net that pass under it along
# the pad's whole length, one point every 4 um, so the drop analysis sees
# the straps fed where the bumps stand and nowhere else. A single point
# at the pad's centre (the first version) crowded each bump's current
# into one strap: 9.3% of drop at the top (W8).
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 43200
set half_pad 8000
set step 4000

set layer M7

proc straps_of { net_name layer } {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] == $layer } {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set straps [dict create VDD [straps_of VDD $layer] VSS [straps_of VSS $layer]]

set columns {}
foreach strap [dict get $straps VDD] {
  lassign $strap x0 y0 x1 y1
  lappend columns [expr { ($x0 + $x1) / 2 }]
}
set columns [lsort -integer -unique $columns]
set kept {}
foreach x $columns {
  if { [llength $kept] == 0 || $x - [lindex $kept end] >= $pitch } {
    lappend kept $x
  }
}

set points [dict create VDD {} VSS {}]
set row 0
for { set y [expr { [$die yMin] + $pitch / 2 }] } { $y < [$die yMax] } { incr y $pitch } {
  set column 0
  foreach x $kept {
    set net [expr { ($row + $column) % 2 ? "VSS" : "VDD" }]
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set centre [expr { ($x0 + $x1) / 2 }]
      if { abs($centre - $x) <= $half_pad } {
        for { set along [expr { $y - $half_pad }] } { $along <= $y + $half_pad } { incr along $step } {
          if { $along >= $y0 && $along <= $y1 } {
            dict lappend points $net [format {["%s", %.3f, %.3f]} $layer [expr { $centre / 1000.0 }] [expr { $along / 1000.0 }]]
          }
        }
      }
    }
    incr column
  }
  incr row
}

foreach net {VDD VSS} {
  if { [llength [dict get $points $net]] == 0 } {
    error "no bump meets a $net strap"
  }
  # Four points a line: OpenROAD cuts a printed line at 4,096 characters, which the
  # 407 points of the 5.4 um mesh exceed.
  puts "sources.$net = \["
  set points_of_net [dict get $points $net]
  for { set first 0 } { $first < [llength $points_of_net] } { incr first 4 } {
    puts "  [join [lrange $points_of_net $first [expr { $first + 3 }]] {, }],"
  }
  puts "\]"
}
