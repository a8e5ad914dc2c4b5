# Revision B's disturbance: standard cells added, resized, moved or removed against revision A
#   LEVEL=amu BASE=<revision A final.odb> REVISED=<revision B final.odb> openroad -no_init -exit scripts/disturbance.tcl
# The limit is 10% of the top's standard cells and 3% of a partition's (LIMIT overrides it).
# Prints DISTURBANCE lines and a verdict, and exits 1 over the limit or when it can't run.

proc fail { message } {
  puts "DISTURBANCE FAIL: $message"
  exit 1
}

foreach name {LEVEL BASE REVISED} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set limits {amu 10.0 amu_slice 3.0 amu_exchange 3.0}
if { [info exists ::env(LIMIT)] } {
  set limit $::env(LIMIT)
} elseif { [dict exists $limits $level] } {
  set limit [dict get $limits $level]
} else {
  fail "no limit for level $level"
}

# Standard cells by name: master, place and orientation. Fillers and taps
# are left out, since the filler step lays them afresh wherever a cell moves.
proc standard_cells { file } {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if { $chip == "NULL" } {
    fail "$file holds no design"
  }
  set cells [dict create]
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    if { [regexp {^(FILLER|TAPCELL)} [$master getName]] } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set base [standard_cells $::env(BASE)]
set revised [standard_cells $::env(REVISED)]
if { [dict size $base] == 0 } {
  fail "no standard cells in $::env(BASE)"
}

set added 0
set resized 0
set moved 0
set removed 0
dict for {name cell} $revised {
  if { ![dict exists $base $name] } {
    incr added
    continue
  }
  set old [dict get $base $name]
  if { [lindex $old 0] != [lindex $cell 0] } {
    incr resized
  } elseif { [lrange $old 1 end] != [lrange $cell 1 end] } {
    incr moved
  }
}
dict for {name cell} $base {
  if { ![dict exists $revised $name] } {
    incr removed
  }
}

# A removed cell counts too, as the frozen placement check counts it.
set touched [expr { $added + $resized + $moved + $removed }]
set share [expr { 100.0 * $touched / [dict size $base] }]
puts "DISTURBANCE $level base [dict size $base] revised [dict size $revised]"
puts "DISTURBANCE $level added $added resized $resized moved $moved removed $removed"
puts [format "DISTURBANCE %s touched %d of %d standard cells, %.2f%% against %.1f%%" \
  $level $touched [dict size $base] $share $limit]
if { $share > $limit } {
  puts "DISTURBANCE FAIL"
  exit 1
}
puts "DISTURBANCE PASS"
