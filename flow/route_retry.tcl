# Detailed route of a routed database in which only some nets lost their
# wires, starting again where the router finds a pin without access
#
# The router can stop on a pin that it finds no access to (DRT-1231), on a
# cell that the stage did not touch: the exchange's SRAM clock and
# hold-pad stage stopped on rx2.pin_flit[206]_reg/SI with one net routed
# again (E43). The wires of every net on that cell and on the cells within
# 2 um go too, their guides stay, and the route starts again, up to five
# times. flow/eco.tcl holds the same steps for its changed mode.

proc cell_of_pin { name } {
  set slash [string last / $name]
  return [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
}

# Destroys the wires of the nets on INST and on every cell within 2 um
proc clear_round { inst } {
  set box [$inst getBBox]
  set reach 2000
  set cleared 0
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if { [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
         || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}

proc route_detailed_retrying { report attempt_log } {
  for { set attempt 0 } { $attempt < 5 } { incr attempt } {
    file delete $attempt_log
    if { ![catch { tee -file $attempt_log [list route_detailed $report] } message] } {
      return
    }
    set file [open $attempt_log]
    set text [read $file]
    close $file
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
      error "route: the detailed route stopped: $message"
    }
    set inst [cell_of_pin $pin]
    if { $inst == "NULL" } {
      error "route: no cell found for $pin"
    }
    puts "route: no access to $pin, [clear_round $inst] nets round [$inst getName] lose their wires"
  }
  error "route: the detailed route stopped on pins without access five times"
}
