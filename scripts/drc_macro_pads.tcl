# The top's M4.W.3 markers against the kit's SRAMs inside the partitions
#   VIOLATIONS=<sign-off drc/violations.txt> openroad -no_init -exit scripts/drc_macro_pads.tcl
# Passes when every M4.W.3 marker lies on the footprint of a kit SRAM placed inside a
# partition, where the partitions' grid vias land on the SRAMs' supply bars. Prints
# DRC MACRO PADS PASS or FAIL and exits 1 on a failure, or when it can't run.

set macro_prefixes {fakeram fakeregfile}
set rule M4.W.3

proc fail_setup { message } {
  puts "FAIL setup: $message"
  puts "DRC MACRO PADS FAIL"
  exit 1
}

if { ![info exists ::env(VIOLATIONS)] } {
  fail_setup "VIOLATIONS is not set"
}
set top_file build/amu/final.odb
if { [info exists ::env(TOP)] } {
  set top_file $::env(TOP)
}
foreach file [list $::env(VIOLATIONS) $top_file] {
  if { ![file readable $file] } {
    fail_setup "$file does not exist"
  }
}

proc open_block { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# kit SRAM footprints of each partition, in the partition's own frame
set top [open_block $top_file]
set footprints {}
set partitions {}
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set is_kit 0
  foreach prefix $macro_prefixes {
    if { [string match $prefix* $master] } {
      set is_kit 1
    }
  }
  if { $is_kit } {
    continue
  }
  lappend partitions $inst
  if { [dict exists $footprints $master] } {
    continue
  }
  set file build/$master/final.odb
  if { [info exists ::env(DATABASE_$master)] } {
    set file $::env(DATABASE_$master)
  }
  if { ![file readable $file] } {
    fail_setup "$file does not exist"
  }
  set boxes {}
  foreach macro [[open_block $file] getInsts] {
    if { [[$macro getMaster] isBlock] } {
      set box [$macro getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { [llength $boxes] == 0 } {
    fail_setup "$file holds no SRAM"
  }
  dict set footprints $master $boxes
}
if { [llength $partitions] == 0 } {
  fail_setup "$top_file places no partition"
}

# the same footprints in the die's frame; every partition stands R0
set die_boxes {}
foreach inst $partitions {
  if { [$inst getOrient] != "R0" } {
    fail_setup "[$inst getName] stands [$inst getOrient], not R0"
  }
  lassign [$inst getLocation] x y
  foreach box [dict get $footprints [[$inst getMaster] getName]] {
    lassign $box x0 y0 x1 y1
    lappend die_boxes [list [expr { $x0 + $x }] [expr { $y0 + $y }] [expr { $x1 + $x }] [expr { $y1 + $y }]]
  }
}

# markers: RULE x0 y0 x1 y1 in um
set dbu [[[$top getDb] getTech] getDbUnitsPerMicron]
set file [open $::env(VIOLATIONS)]
set total 0
set outside 0
foreach line [split [read $file] "\n"] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [llength $line] != 5 } {
    close $file
    fail_setup "unread line: $line"
  }
  lassign $line name x0 y0 x1 y1
  if { $name != $rule } {
    continue
  }
  incr total
  set inside 0
  foreach box $die_boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 * $dbu >= $bx0 && $x1 * $dbu <= $bx1 && $y0 * $dbu >= $by0 && $y1 * $dbu <= $by1 } {
      set inside 1
      break
    }
  }
  if { !$inside } {
    incr outside
    if { $outside <= 10 } {
      puts "FAIL $rule marker at ($x0, $y0) um lies on no SRAM inside a partition"
    }
  }
}
close $file
if { $total == 0 } {
  fail_setup "no $rule marker in $::env(VIOLATIONS)"
}
puts "$total $rule markers, $outside outside the [llength $die_boxes] SRAM footprints of [llength $partitions] partitions"
if { $outside > 0 } {
  puts "DRC MACRO PADS FAIL"
  exit 1
}
puts "DRC MACRO PADS PASS"
