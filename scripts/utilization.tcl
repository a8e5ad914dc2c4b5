# Partition utilization and the channels between partitions in the top
#   openroad -no_init -exit scripts/utilization.tcl
# Reads build/<level>/final.odb (STAGE=7_place for the placed databases, DATABASE_<level>
# for one file). Prints the UTILIZATION and CHANNELS verdicts and exits 1 on a failure, or
# when it can't run.

set targets {amu_slice 54.0 amu_exchange 52.0}
set tolerance 3.0
set channel_limit 12.0
set region_fill 10.0
set levels {amu amu_slice amu_exchange}

set failures 0
proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc fail_setup { message } {
  puts "FAIL setup: $message"
  puts "UTILIZATION FAIL"
  puts "CHANNELS FAIL"
  exit 1
}

set stage final
if { [info exists ::env(STAGE)] } {
  set stage $::env(STAGE)
}
foreach level $levels {
  set file build/$level/$stage.odb
  if { [info exists ::env(DATABASE_$level)] } {
    set file $::env(DATABASE_$level)
  }
  if { ![file readable $file] } {
    fail_setup "$file does not exist"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $file } message] } {
    fail_setup "$file: $message"
  }
  set chip [$db getChip]
  if { $chip == "NULL" || [[$chip getBlock] getName] ne $level } {
    fail_setup "$file does not hold $level"
  }
  set block($level) [$chip getBlock]
  set database($level) $file
}

proc microns { value } {
  global block
  return [expr { double($value) / [$block(amu) getDbUnitsPerMicron] }]
}

# Partition utilization
# Every placed instance but fillers counts: standard cells with the taps, clock tree and
# repair buffers, and the SRAMs. The core is the row area that the floorplan sized at the
# target. The tolerance allows for the buffers that the clock tree and timing repair add
# after the floorplan, about 5% of a partition's area, and keeps an outline that grew
# from an earlier netlist from passing with space to spare.
foreach {level target} $targets {
  set cells 0.0
  set macros 0.0
  set repair 0.0
  set unplaced 0
  foreach inst [$block($level) getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    }
    if { ![$inst isPlaced] } {
      incr unplaced
    }
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master isBlock] } {
      set macros [expr { $macros + $area }]
    } else {
      set cells [expr { $cells + $area }]
      if { [$inst getSourceType] eq "TIMING" } {
        set repair [expr { $repair + $area }]
      }
    }
  }
  if { $unplaced > 0 } {
    fail_setup "$database($level): $unplaced instances are not placed"
  }
  set box [$block($level) getCoreArea]
  set core [expr { [microns [$box dx]] * [microns [$box dy]] }]
  if { $core <= 0 || $cells <= 0 } {
    fail_setup "$database($level) has no core or no cells"
  }
  set used [expr { 100.0 * ($cells + $macros) / $core }]
  check utilization/$level [expr { abs($used - $target) <= $tolerance }] \
    [format "%.1f%% of a %.0f um2 core, %.0f um2 of cells and %.0f um2 of SRAMs, %.1f%% without repair buffers (target %.0f%%, within %.0f points)" \
      $used $core $cells $macros [expr { 100.0 * ($cells - $repair + $macros) / $core }] $target $tolerance]
}

set utilization_failures $failures
set failures 0

# Channels in the top
# Partitions, keep-outs (hard placement blockages) and the four die edges are the
# obstacles. Every part of a partition edge that directly faces another obstacle,
# with nothing between, is a gap. A gap is a channel when it runs longer than it is
# wide; a shorter one is an open area, or the mouth of a channel seen end on, and is
# listed only. A channel wider than the limit is allowed only where it is a region of
# the top's own logic, which we recognize by the top's cells and SRAMs filling at
# least 10% of it. A plain channel carries wires, repeaters and reset gates, which
# fill a few percent.
set die [$block(amu) getDieArea]
set partitions {}
set obstacles {}
foreach level [lrange $levels 1 end] {
  set copies($level) 0
}
foreach inst [$block(amu) getInsts] {
  set level [[$inst getMaster] getName]
  if { ![info exists copies($level)] } {
    continue
  }
  if { ![$inst isPlaced] } {
    fail_setup "partition [$inst getName] is not placed"
  }
  incr copies($level)
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  lappend partitions $name
  lappend obstacles [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach level [lrange $levels 1 end] {
  if { $copies($level) == 0 } {
    fail_setup "$database(amu) holds no instance of $level"
  }
}
set index 0
foreach blockage [$block(amu) getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list "keep-out [incr index]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lappend obstacles \
  [list "west edge" [expr { $die_x0 - 1 }] $die_y0 $die_x0 $die_y1] \
  [list "east edge" $die_x1 $die_y0 [expr { $die_x1 + 1 }] $die_y1] \
  [list "south edge" $die_x0 [expr { $die_y0 - 1 }] $die_x1 $die_y0] \
  [list "north edge" $die_x0 $die_y1 $die_x1 [expr { $die_y1 + 1 }]]

# The top's own content, as rectangles
set content {}
foreach inst [$block(amu) getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" || [$master getName] in [lrange $levels 1 end] } {
    continue
  }
  set box [$inst getBBox]
  lappend content [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap { a0 a1 b0 b1 } {
  return [expr { min($a1, $b1) - max($a0, $b0) }]
}

# Spans of [from, to] left after taking out the given intervals
proc subtract { from to cuts } {
  set spans [list [list $from $to]]
  foreach cut $cuts {
    lassign $cut cut0 cut1
    set kept {}
    foreach span $spans {
      lassign $span s0 s1
      if { $cut1 <= $s0 || $cut0 >= $s1 } {
        lappend kept $span
        continue
      }
      if { $cut0 > $s0 } {
        lappend kept [list $s0 $cut0]
      }
      if { $cut1 < $s1 } {
        lappend kept [list $cut1 $s1]
      }
    }
    set spans $kept
  }
  return $spans
}

proc fill_of { x0 y0 x1 y1 } {
  global content
  set covered 0.0
  foreach box $content {
    lassign $box bx0 by0 bx1 by1
    set dx [overlap $x0 $x1 $bx0 $bx1]
    set dy [overlap $y0 $y1 $by0 $by1]
    if { $dx > 0 && $dy > 0 } {
      set covered [expr { $covered + double($dx) * $dy }]
    }
  }
  return [expr { 100.0 * $covered / (double($x1 - $x0) * ($y1 - $y0)) }]
}

set gaps {}
foreach a $obstacles {
  lassign $a name_a ax0 ay0 ax1 ay1
  if { $name_a ni $partitions } {
    continue
  }
  foreach b $obstacles {
    lassign $b name_b bx0 by0 bx1 by1
    if { $name_a eq $name_b } {
      continue
    }
    # b east of a, west of a, north of a, south of a
    set sides {}
    if { $bx0 >= $ax1 } { lappend sides [list x $ax1 $bx0 $ay0 $ay1 $by0 $by1] }
    if { $bx1 <= $ax0 } { lappend sides [list x $bx1 $ax0 $ay0 $ay1 $by0 $by1] }
    if { $by0 >= $ay1 } { lappend sides [list y $ay1 $by0 $ax0 $ax1 $bx0 $bx1] }
    if { $by1 <= $ay0 } { lappend sides [list y $by1 $ay0 $ax0 $ax1 $bx0 $bx1] }
    foreach side $sides {
      lassign $side axis near far a_from a_to b_from b_to
      set from [expr { max($a_from, $b_from) }]
      set to [expr { min($a_to, $b_to) }]
      if { $to <= $from || $far <= $near } {
        continue
      }
      # Obstacles standing in the gap hide that part of the two edges from each other.
      set cuts {}
      foreach c $obstacles {
        lassign $c name_c cx0 cy0 cx1 cy1
        if { $name_c eq $name_a || $name_c eq $name_b } {
          continue
        }
        if { $axis eq "x" && [overlap $near $far $cx0 $cx1] > 0 } {
          lappend cuts [list $cy0 $cy1]
        } elseif { $axis eq "y" && [overlap $near $far $cy0 $cy1] > 0 } {
          lappend cuts [list $cx0 $cx1]
        }
      }
      foreach span [subtract $from $to $cuts] {
        lassign $span s0 s1
        if { $axis eq "x" } {
          set fill [fill_of $near $s0 $far $s1]
        } else {
          set fill [fill_of $s0 $near $s1 $far]
        }
        lappend gaps [list $name_a $name_b [microns [expr { $far - $near }]] [microns [expr { $s1 - $s0 }]] $fill \
          [list $axis $near $far $s0 $s1]]
      }
    }
  }
}
if { [llength $gaps] == 0 } {
  fail_setup "no gap found around the partitions"
}

# The pair of two partitions is found from both sides, so each is reported once.
set seen {}
set channels 0
set widest 0.0
foreach gap [lsort -real -index 2 $gaps] {
  lassign $gap name_a name_b width length fill place
  set key [concat [lsort [list $name_a $name_b]] $place]
  if { $key in $seen } {
    continue
  }
  lappend seen $key
  set label "$name_a/$name_b"
  set detail [format "%.2f um wide over %.1f um, the top's cells fill %.0f%%" $width $length $fill]
  if { $width <= $channel_limit } {
    incr channels
    set widest [expr { max($widest, $width) }]
    check channel/$label 1 "$detail (limit [format %.0f $channel_limit] um)"
  } elseif { $length < $width } {
    puts "area $label: $detail, shorter than it is wide, so no channel"
  } elseif { $fill >= $region_fill } {
    puts "region $label: $detail, so it holds the top's logic and is no plain channel"
  } else {
    check channel/$label 0 "$detail, a plain channel over the limit of [format %.0f $channel_limit] um"
  }
}
check channels [expr { $channels > 0 }] [format "%d plain channels, the widest %.2f um" $channels $widest]

puts "UTILIZATION [expr { $utilization_failures ? "FAIL" : "PASS" }]"
puts "CHANNELS [expr { $failures ? "FAIL" : "PASS" }]"
exit [expr { $utilization_failures > 0 || $failures > 0 }]
