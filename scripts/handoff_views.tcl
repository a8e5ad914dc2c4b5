# Hand-off views of one level that the flow does not write: the SDC of each
# mode with every budget resolved, and the pin order of every edge
# of one mode (one session a mode, since constraints cannot be unloaded)
#   LEVEL=amu DATABASE=build/amu/final.odb SPEF=build/amu/final.spef MODE=func SDC=... OUT=dir \
#     openroad -no_init -exit scripts/handoff_views.tcl
source $::env(FLOW_DIR)/setup.tcl

read_checkpoint $::env(DATABASE)
read_timing_libraries {ss}
read_spef $::env(SPEF)
set out $::env(OUT)
set mode $::env(MODE)
set design [[ord::get_db_block] getName]

# The constraints as sign-off reads them in this mode, with the port budgets'
# reference pins resolved
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
if { [file exists constraints/${design}_constants.sdc] } {
  read_sdc constraints/${design}_constants.sdc
}

# Every port delay must count from its clock's register at the mean
# arrival, as sign-off reads it.
write_sdc -digits 4 $out/${design}_$mode.sdc
set file [open $out/${design}_$mode.sdc]
set delays 0
foreach line [split [read $file] "\n"] {
  if { [string match "set_input_delay *" $line] || [string match "set_output_delay *" $line] } {
    if { ![string match "* -reference_pin *" $line] } {
      error "a port delay without its reference register: $line"
    }
    incr delays
  }
}
close $file
puts "handoff: $mode constraints of $design, $delays port delays"
if { $mode != "func" } {
  exit
}

# Pin order: each edge from its start (west and east edges from the south,
# north and south edges from the west), with layer and centre in um
set block [ord::get_db_block]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2000.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set along $y
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set along $y
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set along $x
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set along $x
  } else {
    error "[$bterm getName] is on no edge"
  }
  lappend rows [list $edge $along [$bterm getName] $layer $x $y]
}
set file [open $out/${design}_pins.txt w]
puts $file [format "%-6s %6s %-28s %-5s %10s %10s" edge order pin layer x_um y_um]
foreach edge {west north east south} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $file [format "%-6s %6d %-28s %-5s %10.3f %10.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $file
puts "handoff: [llength $rows] pins of $design"
