# Top only, after the tree: the clock trunk to the partitions' clock pins,
# and the balance between the partitions and the top's own registers
#
# The trunk leaves the clock port through one buffer and climbs the top
# column as a spine, with a repeater at least every spine_step and a stop
# at the height of each group of partition pins, which feeds each pin of
# the group through a tap buffer of its own beside it and the spine above.
# Each pin is thus reached by the shortest way up the column. (The first
# trunk climbed to the centre of the pins' heights and branched up and
# down from there, so slice 0's clock went up to the centre and came back
# down: 390 ps at its tap against 315 for the exchange's, run T4.) A partition's registers see the clock at its pin's arrival
# plus its own mean insertion delay (its view's clock file), and the top's
# registers at their tree's mean arrival. Delay buffers then bring every one of these up
# to the latest: ahead of a tap for a partition, ahead of the tree's root
# for the top. Setup and hold are then repaired as after the tree.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# The trunk and tap buffers are SLVT, the fastest of the kit's buffers:
# the port at the south edge is 380 um below slice 3's clock pin, and the
# flat insertion delay is limited to 590 ps.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_L
# pins closer than this in height share a trunk stop (um)
set stop_span 20.0
# balance tolerance (ps)
set tolerance 10.0

set port [$block findBTerm $trunk_clock_port]
set port_net [$port getNet]
set trunk [$block findNet $trunk_net_name]
if { $trunk == "NULL" } {
  error "no net $trunk_net_name: the clock_split stage has not run"
}
if { [$trunk getFirstOutput] != "NULL" } {
  error "$trunk_net_name is already driven"
}

proc iterm_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# partition pins by height, and each partition's mean insertion delay
set pins {}
set internal {}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set file $::env(VIEWS_[string toupper $master])_ss_clock.txt
  set handle [open $file]
  set words [split [string trim [read $handle]]]
  close $handle
  if { [lindex $words 0] != "mean_clock_arrival_ps" || ![string is double -strict [lindex $words 1]] } {
    error "$file: no mean_clock_arrival_ps line"
  }
  dict set internal [$inst getName] [lindex $words 1]
  lappend pins [list $iterm {*}[iterm_xy $iterm]]
}
set pins [lsort -real -index 2 $pins]

# all pins back on the port's net, then the trunk by successive buffers
foreach iterm [$trunk getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
odb::dbNet_destroy $trunk

# One get_pins call a pin: a list of names would lose the escaped brackets
# of the slices' instance names.
proc load_pins { entries } {
  set pins {}
  foreach entry $entries {
    lappend pins [get_pins [pin_name [lindex $entry 0]]]
  }
  return $pins
}

set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2000.0 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2000.0 }]
set column_x [trunk_x]
set die [$block getDieArea]
set inward [expr { $port_y < ([$die yMin] + [$die yMax]) / 2000.0 ? 6.0 : -6.0 }]

# insert_buffer numbers the names it is given, so each new net and buffer
# is found from a load that it now drives.
proc trunk_stage { feed entries x y name } {
  global trunk_buffer
  insert_buffer -buffer_cell $trunk_buffer -net $feed -load_pins [load_pins $entries] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [[[lindex $entries 0 0] getNet] getName]
}

# taps for one group of pins, fed from a stop of the spine
proc group_taps { feed here } {
  global column_x tap_buffer taps
  foreach entry $here {
    lassign $entry iterm x y
    set inst [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    # beside the pin, on the column's side
    set tap_x [expr { $x < $column_x ? $x + 3.0 : $x - 3.0 }]
    insert_buffer -buffer_cell $tap_buffer -net $feed -load_pins [load_pins [list $entry]] \
      -location [list $tap_x $y] -buffer_name clktap_$name -net_name clktap_net_$name
    dict set taps [$inst getName] [[[$iterm getNet] getFirstOutput] getInst]
  }
}

# The spine: a buffer beside the port, then up the column from group to
# group of pins (lowest first), with repeaters between stops so that no
# span is longer than spine_step.
set spine_step 80.0
set feed [trunk_stage [$port_net getName] $pins $port_x [expr { $port_y + $inward }] clktrunk_port]
set port_buffer [[[[lindex $pins 0 0] getNet] getFirstOutput] getInst]
set taps {}
set entries $pins
set last_y [expr { $port_y + $inward }]
set stop 0
while { [llength $entries] > 0 } {
  set first [lindex $entries 0 2]
  set here {}
  set rest {}
  foreach entry $entries {
    if { abs([lindex $entry 2] - $first) <= $stop_span } {
      lappend here $entry
    } else {
      lappend rest $entry
    }
  }
  set y 0.0
  foreach entry $here {
    set y [expr { $y + [lindex $entry 2] / [llength $here] }]
  }
  set repeaters [expr { max(0, int(ceil(abs($y - $last_y) / $spine_step)) - 1) }]
  for { set hop 1 } { $hop <= $repeaters } { incr hop } {
    set hop_y [expr { $last_y + ($y - $last_y) * $hop / ($repeaters + 1) }]
    set feed [trunk_stage $feed $entries $column_x $hop_y clktrunk_spine_${stop}_$hop]
  }
  set feed [trunk_stage $feed $entries $column_x $y clktrunk_stop_$stop]
  group_taps $feed $here
  set entries $rest
  set last_y $y
  incr stop
}
detailed_placement

# balance
proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# a partition's mean register arrival: its pin's arrival plus its own mean
proc partition_target { name } {
  global internal block
  set pin [get_pins [pin_name [[$block findInst $name] findITerm clk]]]
  return [expr { [arrival $pin] + [dict get $internal $name] }]
}

proc partition_targets {} {
  global taps
  set targets {}
  foreach name [dict keys $taps] {
    dict set targets $name [partition_target $name]
  }
  return $targets
}

proc top_register_mean {} {
  global trunk_clock
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $trunk_clock -clock_pins] {
    set sum [expr { $sum + [arrival $pin] }]
    incr count
  }
  if { $count == 0 } {
    error "no top register on $trunk_clock"
  }
  return [expr { $sum / $count }]
}

proc report_balance { file title } {
  set targets [partition_targets]
  puts $file $title
  dict for {name value} $targets {
    puts $file [format "  %-28s %7.1f ps" $name $value]
  }
  puts $file [format "  %-28s %7.1f ps" "top registers (mean)" [top_register_mean]]
}

# The top's clock gates. The tree builder balances each gate's subtree
# coarsely against the free registers: at the top's global route (R15) the
# gated registers ran from 654 to 795 ps at SS, the free ones from 703 to
# 755. A gate whose registers are late by more than the tolerance against
# the free registers' mean moves its clock input to the ungated tree net
# whose arrival brings them nearest that mean, with 0.5 ps a micron charged
# for the longer wire, and no net takes more than gate_loads_per_net of
# them; a move that leaves the gate further from the mean is undone. A gate
# early by more than the tolerance gets delay buffers ahead of its clock
# input. (Moving early gates as well, with 0.2 ps a micron, spread the
# gates' means from 462-524 ps to 501-587 on C9's database.)
set gate_loads_per_net 4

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

set gates {}
set tree_nets {}
set free_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if { $clock_net != "NULL" && $gated_net != "NULL" && [ungated_port $clock_net] == $trunk_clock_port } {
      set below [registers_below $gated_net]
      if { [llength $below] > 0 } {
        lappend gates [list $inst $below]
      }
    }
  } elseif { [string match clkbuf* [$inst getName]] } {
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" && [ungated_port [$out getNet]] == $trunk_clock_port } {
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
set gate_report {}
if { [llength $gates] > 0 } {
  if { [llength $free_pins] == 0 || [llength $tree_nets] == 0 } {
    error "clock gates on $trunk_clock_port but no free register or tree net"
  }
  set free_mean [mean_arrival $free_pins]
  lappend gate_report [format "free registers: %d, mean %.1f ps" [llength $free_pins] $free_mean]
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
             && [dict get $added_loads [$net getName]] >= $gate_loads_per_net } {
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
  lappend gate_report [format "clock gates: %d, %d moved to another tree net (%d of them back), %d delay buffers" \
    [llength $gates] [llength $moves] $undone $padded]
  lappend gate_report [format "gate group means before: %.1f to %.1f ps; after: %.1f to %.1f ps" \
    [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
  lappend gate_report [format "free registers' mean after: %.1f ps" [mean_arrival $free_pins]]
  detailed_placement
}

estimate_parasitics -placement
set report [open $reports/clock_trunk.txt w]
foreach line $gate_report {
  puts $report $line
}
puts $report "Mean register clock arrival at SS behind each partition pin (pin arrival plus the partition's own mean) and of the top's registers"
report_balance $report "after the trunk"

set target [top_register_mean]
dict for {name value} [partition_targets] {
  set target [expr { max($target, $value) }]
}
puts $report [format "target %.1f ps" $target]

# Delay buffers go in a few at a time: as many as the last measured delay
# of one buffer says the gap needs, then the gap is measured again.
proc pad { measure insert label args } {
  global target tolerance
  set step 20.0
  set added 0
  set value [$measure {*}$args]
  while { $value < $target - $tolerance } {
    set count [expr { max(1, int(($target - $value) / $step)) }]
    for { set i 0 } { $i < $count } { incr i } {
      $insert $added {*}$args
      incr added
    }
    estimate_parasitics -placement
    set next [$measure {*}$args]
    if { $next <= $value } {
      error "$label: delay buffers do not move its clock"
    }
    set step [expr { ($next - $value) / $count }]
    set value $next
    if { $added > 60 } {
      error "$label did not reach the target"
    }
  }
  return $added
}

# the top's tree: delay buffers between the port and everything on its net
# but the trunk
proc insert_top_delay { index } {
  global port_net port_buffer delay_buffer port_x port_y inward
  set loads {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [$iterm getInst] != $port_buffer } {
      lappend loads [get_pins [pin_name $iterm]]
    }
  }
  insert_buffer -buffer_cell $delay_buffer -net [$port_net getName] -load_pins $loads \
    -location [list $port_x [expr { $port_y + 2 * $inward }]] \
    -buffer_name clkdelay_top_$index -net_name clkdelay_net_top_$index
}
puts $report "delay buffers ahead of the top's tree: [pad top_register_mean insert_top_delay {the top's tree}]"

# each partition: delay buffers ahead of its tap
proc insert_partition_delay { index name } {
  global taps delay_buffer
  set input [[dict get $taps $name] findITerm A]
  set tag [regsub -all {[^A-Za-z0-9]+} $name _]
  lassign [iterm_xy $input] x y
  insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
    -load_pins [get_pins [pin_name $input]] -location [list $x $y] \
    -buffer_name clkdelay_${tag}_$index -net_name clkdelay_net_${tag}_$index
}

foreach name [dict keys $taps] {
  set added [pad partition_target insert_partition_delay $name $name]
  puts $report "delay buffers ahead of [[dict get $taps $name] getName]: $added"
}
detailed_placement
estimate_parasitics -placement
report_balance $report "after balancing"
close $report
puts [exec cat $reports/clock_trunk.txt]

# The port budgets count from the mean arrival, so the constraints are read
# again, and setup and hold repaired as after the tree.
read_constraints
estimate_parasitics -placement
report_stage clock_trunk_before_repair
repair_setup_and_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clock_trunk

write_db $::env(OUTPUT)
