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
source $::env(FLOW_DIR)/clock_gates.tcl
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

# The trunk and tap buffers are LVT, as are the partitions' trees and the
# top's own, so that a balance at SS holds at FF too. An SLVT trunk took
# 316 ps at SS to the exchange's pin and 217 ps at FF, where the LVT trees
# fall to about 47% of their SS delay: balanced at SS, the exchange's
# registers stood 45 ps after the top's at FF, and the torus inputs missed
# hold by 51.7 ps at the top's global route (tenth pass). LVT costs
# insertion delay on the 380 um from the port to slice 3's clock pin.
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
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

# the top's clock gates against its free registers
set gate_report [balance_clock_gates $trunk_clock_port $tolerance $delay_buffer 4]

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
