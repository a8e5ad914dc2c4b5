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

# Port registers against the register mean
#
# Sign-off holds every register on a port path within 50 ps (5% of the
# period) of the mean at each corner, and the port budgets count from a
# register at the mean arrival. In the slice's sign-off W11 the register
# port's request registers hung on an early leaf of the free tree, 55 ps
# before the mean, and one departure register stood on a late leaf of its
# clock gate, 27 ps after the budgets' reference pin, so that its output
# missed by 17 ps. This step brings each port register into a window round
# the mean of all registers of its clock: a late one moves its clock pin to
# an earlier net of its own branch (the same clock gate, or the free tree),
# which keeps its gating; an early one gets delay buffers ahead of its
# clock pin, one buffer for the early port registers of each clock net.

# the clock gate or port at the head of a clock net's branch, through
# buffers and inverters: "gate NAME", "port NAME" or ""
proc clock_branch { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return "gate [$inst getName]"
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [buffer_input_net $inst]
      if { $net == "NULL" } {
        return ""
      }
    } else {
      return ""
    }
  }
  return "port [[lindex [$net getBTerms] 0] getName]"
}

# clock pins of the registers on port paths, in functional mode: the
# registers that a data input reaches and those that reach a data output.
# Clock, test and scan ports are left out.
proc port_register_pins { clock_port } {
  set skip_inputs {scan_en test_mode}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip_inputs [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if { $name ni $skip_inputs && ![string match scan_in* $name] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match scan_out* [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set insts {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set insts [$inst getName] $inst
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set insts [$inst getName] $inst
  }
  global macro_masters
  set pins {}
  foreach inst [dict values $insts] {
    set master [$inst getMaster]
    if { [$master getName] in $macro_masters || [string match ICG* [$master getName]] \
           || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] != "NULL" && [clock_port_of [$iterm getNet]] == $clock_port } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# mean clock arrival of every register of a clock port (SRAMs and clock
# gates left out)
proc register_mean { clock_port } {
  global macro_masters
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getName] in $macro_masters || [string match ICG* [$master getName]] || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] && [$iterm getNet] != "NULL" && [clock_port_of [$iterm getNet]] == $clock_port } {
        set sum [expr { $sum + [arrival [get_pins [pin_name $iterm]]] }]
        incr count
      }
    }
  }
  if { $count == 0 } {
    error "no register on the $clock_port tree"
  }
  return [expr { $sum / $count }]
}

proc iterm_arrival { iterm } {
  return [arrival [get_pins [pin_name $iterm]]]
}

# Returns the lines of a report. early and late are the window's edges in
# ps against the register mean; late registers aim at the mean itself.
proc balance_port_registers { clock_port early late delay_buffer } {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  functional_mode 1
  set pins [port_register_pins $clock_port]
  functional_mode 0
  if { [llength $pins] == 0 } {
    return [list "no port register on $clock_port"]
  }
  set mean [register_mean $clock_port]
  set values {}
  foreach iterm $pins {
    lappend values [iterm_arrival $iterm]
  }
  set values [lsort -real $values]
  set report [list [format "port registers: %d, from %.1f to %.1f ps; register mean %.1f ps" \
    [llength $pins] [lindex $values 0] [lindex $values end] $mean]]

  # clock nets of each branch that may take a register: driven by a tree
  # buffer or a clock gate, and clocking no SRAM
  set branch_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $master] && ![string match ICG* $master] } {
      continue
    }
    set clocks_macro 0
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set clocks_macro 1
      }
    }
    if { $clocks_macro } {
      continue
    }
    set branch [clock_branch $net]
    if { [string match ICG* $master] } {
      set branch "gate [[$driver getInst] getName]"
    }
    if { $branch == "" } {
      continue
    }
    dict lappend branch_nets $branch [list $net {*}[iterm_xy $driver]]
  }

  # Late registers move to an earlier leaf net of their own branch, with
  # 0.5 ps a micron charged for the longer wire, latest first and one to a
  # net. A move is undone unless the register gains 2 ps and the other port
  # registers on its new net stay inside the window. Without the limit and
  # with upper tree nets allowed, most of the exchange's moved registers
  # came later, and the loads they joined later still (up to 73 ps after
  # the mean, trial of this stage at 447f76e).
  set port_names {}
  foreach iterm $pins {
    dict set port_names [pin_name $iterm] 1
  }
  set leaf_nets {}
  dict for {branch entries} $branch_nets {
    foreach entry $entries {
      set leaf 1
      foreach load [[lindex $entry 0] getITerms] {
        if { [$load isInputSignal] && ![$load isClocked] } {
          set leaf 0
        } elseif { [$load isClocked] && [string match ICG* [[[$load getInst] getMaster] getName]] } {
          set leaf 0
        }
      }
      if { $leaf } {
        dict lappend leaf_nets $branch $entry
      }
    }
  }
  set late_pins {}
  foreach iterm $pins {
    set value [iterm_arrival $iterm]
    if { $value > $mean + $late } {
      lappend late_pins [list $iterm $value]
    }
  }
  set moves {}
  set taken {}
  foreach entry [lsort -real -decreasing -index 1 $late_pins] {
    lassign $entry iterm value
    set feed [$iterm getNet]
    set branch [clock_branch $feed]
    if { ![dict exists $leaf_nets $branch] } {
      continue
    }
    set through [expr { $value - [driver_arrival $feed] }]
    lassign [iterm_xy $iterm] x y
    set best $feed
    set best_cost [expr { $value - $mean }]
    foreach candidate [dict get $leaf_nets $branch] {
      lassign $candidate net net_x net_y
      if { $net == $feed || [dict exists $taken [$net getName]] } {
        continue
      }
      set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
      set cost [expr { abs([driver_arrival $net] + $through - $mean) + 0.5 * $distance }]
      if { $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    if { $best != $feed } {
      set neighbours {}
      foreach load [$best getITerms] {
        if { [dict exists $port_names [pin_name $load]] } {
          lappend neighbours [list $load [iterm_arrival $load]]
        }
      }
      lappend moves [list $iterm $feed $best $value $neighbours]
      dict set taken [$best getName] 1
    }
  }
  foreach move $moves {
    lassign $move iterm feed net
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
  set undone 0
  foreach move $moves {
    lassign $move iterm feed net value neighbours
    set keep [expr { [iterm_arrival $iterm] <= $value - 2.0 }]
    foreach neighbour $neighbours {
      lassign $neighbour load before
      set after [iterm_arrival $load]
      if { $after > $mean + $late && $after > $before } {
        set keep 0
      }
    }
    if { !$keep } {
      $iterm disconnect
      $iterm connect $feed
      incr undone
    }
  }
  if { $undone > 0 } {
    estimate_parasitics -placement
  }

  # Delay buffers in rounds, one a round ahead of the early port registers
  # of each clock net, then as many as the largest step yet measured for
  # the cell allows without taking the group's latest register past the
  # window. With 15 ps assumed for a first BUFx4 on 8_cts, groups of
  # 20 registers overshot by up to 30 ps. A group also stays within a
  # 10 um square: one BUFx2 for seven skid registers spread over 35 fF of
  # wire put them 172 ps after the exchange's mean once routed (W13).
  set padded 0
  set steps {}
  for { set round 0 } { $round < 8 } { incr round } {
    set groups {}
    foreach iterm $pins {
      if { [iterm_arrival $iterm] < $mean - $early } {
        lassign [iterm_xy $iterm] x y
        dict lappend groups [list [[$iterm getNet] getName] [expr { int($x / 10.0) }] [expr { int($y / 10.0) }]] $iterm
      }
    }
    if { [dict size $groups] == 0 } {
      break
    }
    set inserted {}
    dict for {key group} $groups {
      set values [lmap iterm $group { iterm_arrival $iterm }]
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set n [llength $group]
      # a weak buffer for a few pins, a stronger one for more, for the
      # clock pins' slew limit
      set cell [expr { $n <= 8 ? $delay_buffer : "BUFx4_ASAP7_75t_L" }]
      if { [dict exists $steps $cell] } {
        set step [dict get $steps $cell]
        set count [expr { int(($mean - $early / 2.0 - $first) / $step) }]
        set count [expr { min($count, int(($mean + $late - $last) / $step)) }]
        if { $count < 1 } {
          continue
        }
      } elseif { $round == 0 } {
        set count 1
      } else {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lassign [iterm_xy $iterm] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set load_pins [lmap iterm $group { get_pins [pin_name $iterm] }]
      for { set i 0 } { $i < $count } { incr i } {
        set net [[lindex $group 0] getNet]
        insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $load_pins \
          -location [list [expr { $sx / $n }] [expr { $sy / $n }]] \
          -buffer_name clkdelay_port -net_name clkdelay_net_port
      }
      lappend inserted [list $cell $group $first $count]
      incr padded $count
    }
    if { [llength $inserted] == 0 } {
      break
    }
    estimate_parasitics -placement
    foreach entry $inserted {
      lassign $entry cell group first count
      set next [tcl::mathfunc::min {*}[lmap iterm $group { iterm_arrival $iterm }]]
      if { $next <= $first } {
        error "[pin_name [lindex $group 0]]: delay buffers do not move its clock"
      }
      set step [expr { ($next - $first) / $count }]
      if { ![dict exists $steps $cell] || $step > [dict get $steps $cell] } {
        dict set steps $cell $step
      }
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set mean_after [register_mean $clock_port]
  set values {}
  set outside 0
  foreach iterm $pins {
    set value [iterm_arrival $iterm]
    lappend values $value
    if { $value < $mean_after - $early || $value > $mean_after + $late } {
      incr outside
    }
  }
  set values [lsort -real $values]
  lappend report [format "late port registers moved: %d (%d of them back); delay buffers: %d" \
    [llength $moves] $undone $padded]
  lappend report [format "after: from %.1f to %.1f ps; register mean %.1f ps; %d outside %.0f/+%.0f ps" \
    [lindex $values 0] [lindex $values end] $mean_after $outside $early $late]
  return $report
}
