# Clock tree helpers of the tree and trunk stages, and the balance of each
# clock gate's registers against the free registers of its clock

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc buffer_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the port at the root of a net through buffers only, or ""
proc ungated_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [buffer_input_net [$driver getInst]]
    if { $net == "NULL" } {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc driver_arrival { net } {
  return [arrival [get_pins [pin_name [$net getFirstOutput]]]]
}

# clock pins of the registers below a net, through buffers
proc registers_below { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match BUF* [$master getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend found {*}[registers_below [$out getNet]]
        }
      }
    } elseif { [$iterm isClocked] && [$master isSequential] && ![$master isBlock] } {
      lappend found [get_pins [pin_name $iterm]]
    }
  }
  return $found
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [arrival $pin] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# The tree builder balances each gate's subtree coarsely against the free
# registers: at the top's global route (R15) the gated registers ran from
# 654 to 795 ps at SS, the free ones from 703 to 755, and in the exchange's
# sign-off (W6) the gate groups' means stood from 47 ps before to 90 ps
# after the register mean. A gate whose registers are late by more than the
# tolerance against the free registers' mean moves its clock input to the
# ungated tree net whose arrival brings them nearest that mean, with 0.5 ps
# a micron charged for the longer wire, and no net takes more than
# loads_per_net of them; a move that leaves the gate further from the mean
# is undone. A gate early by more than the tolerance gets delay buffers
# ahead of its clock input. (Moving early gates as well, with 0.2 ps a
# micron, spread the top's gate means from 462-524 ps to 501-587 on C9's
# database.) Returns the lines of a report.
proc balance_clock_gates { clock_port tolerance delay_buffer loads_per_net } {
  global macro_masters
  set block [ord::get_db_block]
  set gates {}
  set tree_nets {}
  set free_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set clock_net [[$inst findITerm CLK] getNet]
      set gated_net [[$inst findITerm GCLK] getNet]
      if { $clock_net != "NULL" && $gated_net != "NULL" && [ungated_port $clock_net] == $clock_port } {
        set below [registers_below $gated_net]
        if { [llength $below] > 0 } {
          lappend gates [list $inst $below]
        }
      }
    } elseif { [string match clkbuf* [$inst getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" && [ungated_port [$out getNet]] == $clock_port } {
          # an SRAM's own clock net is no place for a gate
          set clocks_macro 0
          foreach iterm [[$out getNet] getITerms] {
            if { [[[$iterm getInst] getMaster] isBlock] } {
              set clocks_macro 1
            }
          }
          if { $clocks_macro } {
            continue
          }
          lappend tree_nets [list [$out getNet] {*}[$inst getLocation]]
          foreach iterm [[$out getNet] getITerms] {
            set load [$iterm getInst]
            if { [$iterm isClocked] && [[$load getMaster] isSequential] && ![[$load getMaster] isBlock] \
                   && ![string match ICG* [[$load getMaster] getName]] && [[$load getMaster] getName] ni $macro_masters } {
              lappend free_pins [get_pins [pin_name $iterm]]
            }
          }
        }
      }
    }
  }
  estimate_parasitics -placement
  if { [llength $gates] == 0 } {
    return {}
  }
  if { [llength $free_pins] == 0 || [llength $tree_nets] == 0 } {
    error "clock gates on $clock_port but no free register or tree net"
  }
  set free_mean [mean_arrival $free_pins]
  set report [list [format "free registers: %d, mean %.1f ps" [llength $free_pins] $free_mean]]

  # late gates move up the tree
  set added_loads {}
  set moves {}
  foreach gate $gates {
    lassign $gate inst below
    set clock_iterm [$inst findITerm CLK]
    set feed [$clock_iterm getNet]
    set mean [mean_arrival $below]
    if { $mean <= $free_mean + $tolerance } {
      continue
    }
    set through [expr { $mean - [driver_arrival $feed] }]
    lassign [$inst getLocation] gate_x gate_y
    set best $feed
    set best_cost ""
    foreach tree_net $tree_nets {
      lassign $tree_net net net_x net_y
      if { $net != $feed && [dict exists $added_loads [$net getName]] \
             && [dict get $added_loads [$net getName]] >= $loads_per_net } {
        continue
      }
      set distance [expr { (abs($net_x - $gate_x) + abs($net_y - $gate_y)) / 1000.0 }]
      set cost [expr { abs([driver_arrival $net] + $through - $free_mean) + 0.5 * $distance }]
      if { $best_cost == "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    if { $best != $feed } {
      lappend moves [list $clock_iterm $feed $best $below $mean]
      dict incr added_loads [$best getName]
    }
  }
  set before {}
  foreach gate $gates {
    lappend before [mean_arrival [lindex $gate 1]]
  }
  foreach move $moves {
    lassign $move clock_iterm feed net
    $clock_iterm disconnect
    $clock_iterm connect $net
  }
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move clock_iterm feed net below mean
    if { abs([mean_arrival $below] - $free_mean) > abs($mean - $free_mean) } {
      $clock_iterm disconnect
      $clock_iterm connect $feed
      incr undone
    }
  }
  if { $undone > 0 } {
    estimate_parasitics -placement
  }

  # Delay buffers in rounds over every early gate, one estimate a round:
  # as many as the last measured delay of one buffer says each gap needs.
  set padded 0
  set steps {}
  for { set round 0 } { $round < 6 } { incr round } {
    set inserted {}
    foreach gate $gates {
      lassign $gate inst below
      set value [mean_arrival $below]
      if { $value >= $free_mean - $tolerance } {
        continue
      }
      set name [$inst getName]
      set step [expr { [dict exists $steps $name] ? [dict get $steps $name] : 20.0 }]
      set count [expr { max(1, int(($free_mean - $value) / $step)) }]
      set clock_iterm [$inst findITerm CLK]
      lassign [iterm_xy $clock_iterm] x y
      for { set i 0 } { $i < $count } { incr i } {
        insert_buffer -buffer_cell $delay_buffer -net [[$clock_iterm getNet] getName] \
          -load_pins [get_pins [pin_name $clock_iterm]] -location [list $x $y] \
          -buffer_name clkdelay_gate -net_name clkdelay_net_gate
      }
      lappend inserted [list $name $below $value $count]
      incr padded $count
    }
    if { [llength $inserted] == 0 } {
      break
    }
    estimate_parasitics -placement
    foreach entry $inserted {
      lassign $entry name below value count
      set next [mean_arrival $below]
      if { $next <= $value } {
        error "$name: delay buffers do not move its clock"
      }
      dict set steps $name [expr { ($next - $value) / $count }]
    }
  }
  set after {}
  foreach gate $gates {
    lappend after [mean_arrival [lindex $gate 1]]
  }
  set before [lsort -real $before]
  set after [lsort -real $after]
  lappend report [format "clock gates: %d, %d moved to another tree net (%d of them back), %d delay buffers" \
    [llength $gates] [llength $moves] $undone $padded]
  lappend report [format "gate group means before: %.1f to %.1f ps; after: %.1f to %.1f ps" \
    [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
  lappend report [format "free registers' mean after: %.1f ps" [mean_arrival $free_pins]]
  detailed_placement
  estimate_parasitics -placement
  return $report
}
