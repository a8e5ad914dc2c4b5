# Faster delay cells on routed paths that miss setup
#
# On the exchange's second-round routes, rx5_data[51] reached its pin
# flip-flop through four HB4 delay cells and two buffers, 380 ps at SS, and
# missed setup by 38.7 ps with 64.3 ps of hold left at FF (E30). The hold
# repairs of the earlier stages put those cells in against clock arrivals
# that the routed tree no longer has. On each path that misses setup, the
# delay cells, slowest first, take the fastest smaller delay cell or BUFx2
# that keeps every hold path through them ECO_TRIM_HOLD_MARGIN ps of slack
# at SS and at FF, until the endpoint meets setup. A cell is only ever
# replaced by one no wider, so the placement stays legal, and the next ECO
# round routes the signal nets again along their guides.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_rc
estimate_parasitics -placement
read_spef $::env(SPEF_INPUT)
set ::clock_tree_built 1
read_constraints
set margin $::env(ECO_TRIM_HOLD_MARGIN)
set db [ord::get_db]

proc hold_slack_through { name } {
  set worst ""
  foreach corner {ss ff} {
    set path [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y]]
    if { $path == "" } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst == "" } {
    error "eco_trim: no hold path through $name"
  }
  return $worst
}

proc setup_slack_to { endpoint } {
  return [get_property [find_timing_paths -path_delay max -corner ss -to $endpoint] slack]
}

proc master_width { name } {
  global db
  return [[$db findMaster $name] getWidth]
}

proc replace_master { name master } {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# fastest first
set faster {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Setup and the choice are judged in functional mode. The mode switches
# only once each way, since each switch times the whole level again.
functional_mode 1
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner ss -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
puts "eco_trim: [llength $endpoints] endpoints miss setup"
set resized {}
foreach endpoint $endpoints {
  set path [find_timing_paths -path_delay max -corner ss -to $endpoint]
  set candidates {}
  set in ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -of_objects $pin]
    if { ![string match HB* [get_property $cell ref_name]] } {
      continue
    }
    if { [get_property $pin direction] == "input" } {
      set in [get_property $point arrival]
    } else {
      lappend candidates [list [get_full_name $cell] [expr { [get_property $point arrival] - $in }]]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    if { [setup_slack_to $endpoint] >= 0 } {
      break
    }
    set name [lindex $candidate 0]
    set original [get_property [get_cells $name] ref_name]
    set chosen ""
    foreach master [lrange $faster 0 [expr { [lsearch $faster $original] - 1 }]] {
      if { [master_width $master] > [master_width $original] } {
        continue
      }
      replace_master $name $master
      if { [hold_slack_through $name] >= $margin } {
        set chosen $master
        break
      }
    }
    if { $chosen == "" } {
      replace_master $name $original
    } else {
      lappend resized [list $name $original $chosen]
    }
  }
}

# the shift paths too, with scan free
functional_mode 0
set kept 0
foreach entry $resized {
  lassign $entry name original chosen
  if { [hold_slack_through $name] < $margin } {
    replace_master $name $original
    incr kept
  } else {
    puts "eco_trim: $name $original -> $chosen"
  }
}
puts "eco_trim: [expr { [llength $resized] - $kept }] delay cells made faster, $kept put back for shift hold"

report_stage eco_trim
write_db $::env(OUTPUT)
