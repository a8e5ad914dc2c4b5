# Standard cells added or resized between the scan netlist and a later stage, by kind
#   LEVEL=amu_slice [BEFORE=build/amu_slice/2_scan_swap.odb] [AFTER=build/amu_slice/final.odb] \
#     openroad -no_init -exit scripts/cell_growth.tcl
# Prints one GROWTH line per kind (count and area in um2), then the totals, and exits 1
# when it can't read both databases or finds a cell it can't put in a kind.

set level $::env(LEVEL)
set before_file build/$level/2_scan_swap.odb
if { [info exists ::env(BEFORE)] } {
  set before_file $::env(BEFORE)
}
set after_file build/$level/final.odb
if { [info exists ::env(AFTER)] } {
  set after_file $::env(AFTER)
}
foreach file [list $before_file $after_file] {
  if { ![file readable $file] } {
    puts "GROWTH FAIL: cannot read $file"
    exit 1
  }
}

# Each database's standard cells: name, master and area. Fillers, taps and
# macros are left out.
proc standard_cells { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    if { [string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / 1.0e6 }]
    dict set cells [$inst getName] [list [$master getName] $area]
  }
  odb::dbDatabase_destroy $db
  return $cells
}

set before [standard_cells $before_file]
set after [standard_cells $after_file]

# kinds by the name that each tool step gives its cells
set kinds {
  {clock_tree   {^clkbuf_ ^clkload ^clkdelay_ ^delaybuf_ ^clkgate_balance ^clk_split}}
  {hold         {^hold[0-9]}}
  {scan_input   {^scan_hold}}
  {setup        {^rebuffer ^split ^clone ^gate_clone}}
  {electrical   {^place[0-9] ^wire[0-9] ^max_length ^fanout ^load_slew ^split[0-9]}}
  {port_buffers {^input[0-9] ^output[0-9] ^scan_out_[0-9]+_buffer$}}
  {ties         {^tie}}
}

proc kind_of { name } {
  global kinds
  foreach entry $kinds {
    lassign $entry kind patterns
    foreach pattern $patterns {
      if { [regexp $pattern $name] } {
        return $kind
      }
    }
  }
  return ""
}

set counts [dict create]
set areas [dict create]
foreach entry $kinds {
  dict set counts [lindex $entry 0] 0
  dict set areas [lindex $entry 0] 0.0
}
foreach kind {resized_up resized_down removed} {
  dict set counts $kind 0
  dict set areas $kind 0.0
}

set unknown {}
dict for {name cell} $after {
  lassign $cell master area
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master old_area
    if { $old_master != $master } {
      set kind [expr { $area >= $old_area ? "resized_up" : "resized_down" }]
      dict incr counts $kind
      dict set areas $kind [expr { [dict get $areas $kind] + $area - $old_area }]
    }
    continue
  }
  set kind [kind_of $name]
  if { $kind == "" } {
    lappend unknown "$name ($master)"
    continue
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + $area }]
}
dict for {name cell} $before {
  if { ![dict exists $after $name] } {
    dict incr counts removed
    dict set areas removed [expr { [dict get $areas removed] - [lindex $cell 1] }]
  }
}

set area_before 0.0
dict for {name cell} $before {
  set area_before [expr { $area_before + [lindex $cell 1] }]
}
set area_after 0.0
dict for {name cell} $after {
  set area_after [expr { $area_after + [lindex $cell 1] }]
}

puts [format "GROWTH %-13s %8s %10s %7s" kind cells "area um2" "share"]
dict for {kind count} $counts {
  set area [dict get $areas $kind]
  puts [format "GROWTH %-13s %8d %10.1f %6.1f%%" $kind $count $area [expr { 100.0 * $area / $area_before }]]
}
puts [format "GROWTH %-13s %8d %10.1f" before [dict size $before] $area_before]
puts [format "GROWTH %-13s %8d %10.1f %6.1f%%" after [dict size $after] $area_after \
  [expr { 100.0 * ($area_after - $area_before) / $area_before }]]

# Hold buffers by what their chain ends on: a scan input, a flip-flop's D,
# another cell pin, or a port
set db [odb::dbDatabase_create]
odb::read_db $db $after_file
set block [[$db getChip] getBlock]
proc chain_end { iterm } {
  set seen 0
  while { $seen < 64 } {
    incr seen
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return none
    }
    if { [llength [$net getBTerms]] > 0 } {
      return port
    }
    set next ""
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] || [$load isInputSignal] == 0 } {
        continue
      }
      set inst [$load getInst]
      if { [regexp {^(hold[0-9]|scan_hold)} [$inst getName]] } {
        set next $inst
        continue
      }
      set pin [[$load getMTerm] getName]
      if { $pin == "SI" } {
        return scan_input
      }
      if { $pin == "D" } {
        return data_input
      }
      if { [[$inst getMaster] isBlock] } {
        return macro_pin
      }
      return other_pin
    }
    if { $next == "" } {
      return none
    }
    foreach candidate [$next getITerms] {
      if { [$candidate isOutputSignal] } {
        set iterm $candidate
      }
    }
  }
  return none
}
set ends [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^hold[0-9]} [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      dict incr ends [chain_end $iterm]
    }
  }
}
dict for {end count} $ends {
  puts [format "GROWTH hold_to_%-10s %5d" $end $count]
}

if { [llength $unknown] > 0 } {
  puts "GROWTH FAIL: [llength $unknown] new cells of no known kind, first [lrange $unknown 0 4]"
  exit 1
}
