# SLVT share of the standard cells over the whole design, each partition counted once a copy
#   openroad -no_init -exit scripts/vt_share.tcl
# Reads build/<level>/final.odb (STAGE=7_place for the placed databases, DATABASE_<level>
# for one file). Prints VT SHARE PASS or FAIL and exits 1 on a failure or when it can't run.

set slvt_limit 28.0
set levels {amu amu_slice amu_exchange}

proc fail_setup { message } {
  puts "FAIL setup: $message"
  puts "VT SHARE FAIL"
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

# Copies of each partition in the top
set copies(amu) 1
foreach level [lrange $levels 1 end] {
  set copies($level) 0
}
foreach inst [$block(amu) getInsts] {
  set name [[$inst getMaster] getName]
  if { [info exists copies($name)] && $name ne "amu" } {
    incr copies($name)
  }
}
foreach level [lrange $levels 1 end] {
  if { $copies($level) == 0 } {
    fail_setup "$database(amu) holds no instance of $level"
  }
}

# Standard cells by flavour. Macros and partitions are no standard cells, and cells
# without a signal pin (taps, fillers, decaps) are left out because they carry no
# logic and would dilute the share.
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
foreach level $levels {
  foreach {suffix flavour} $flavours {
    set count($level,$flavour) 0
  }
  set count($level,all) 0
  set odd {}
  foreach inst [$block($level) getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      continue
    }
    if { ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavours $suffix] } {
      lappend odd [$master getName]
      continue
    }
    incr count($level,[dict get $flavours $suffix])
    incr count($level,all)
  }
  if { [llength $odd] > 0 } {
    fail_setup "$database($level): masters of no known flavour [join [lrange [lsort -unique $odd] 0 4] {, }]"
  }
  if { $count($level,all) == 0 } {
    fail_setup "$database($level) holds no standard cell"
  }
}

puts [format "%-14s %6s %8s %8s %8s %8s %8s" level copies cells LVT RVT SLVT SLVT%]
foreach flavour {all LVT RVT SLVT SRAM} {
  set total($flavour) 0
}
foreach level $levels {
  foreach flavour {all LVT RVT SLVT SRAM} {
    incr total($flavour) [expr { $copies($level) * $count($level,$flavour) }]
  }
  puts [format "%-14s %6d %8d %8d %8d %8d %7.1f%%" $level $copies($level) $count($level,all) \
    $count($level,LVT) $count($level,RVT) $count($level,SLVT) [expr { 100.0 * $count($level,SLVT) / $count($level,all) }]]
}
set share [expr { 100.0 * $total(SLVT) / $total(all) }]
puts [format "%-14s %6s %8d %8d %8d %8d %7.1f%%" design "" $total(all) $total(LVT) $total(RVT) $total(SLVT) $share]
if { $total(SRAM) > 0 } {
  puts "note: $total(SRAM) cells of the SRAM flavour are counted as cells and not as SLVT"
}

if { $share <= $slvt_limit } {
  puts [format "VT SHARE PASS: SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total(all) $slvt_limit]
  exit 0
}
puts [format "VT SHARE FAIL: SLVT %.1f%% of %d cells (limit %.0f%%)" $share $total(all) $slvt_limit]
exit 1
