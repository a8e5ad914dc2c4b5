# Clock tree, then setup and hold repair on the propagated clocks
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
read_constraints
set block [ord::get_db_block]

# SRAMs off the tree
# The tree builder puts SRAM clock pins on a macro tree of their own,
# balanced apart from the registers and clocked up to 150 ps early. We take
# them off before the tree is built and hang each one on a buffer of its
# own, fed from the register tree at the depth that gives the arrival we
# want (below). Each pin keeps the name of the clock port it came from.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $macro_masters } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      if { [llength [$net getBTerms]] != 1 } {
        error "[$inst getName]: the SRAM clock net [$net getName] is not a port's net"
      }
      lappend sram_clock_pins [list $iterm [[lindex [$net getBTerms] 0] getName]]
      $iterm disconnect
    }
  }
}

# tree
# LVT BUFx12 on clock wires estimated on M5: about 300 ps of insertion on a
# block of this size, against up to 480 with the platform's buffer and RC.
# The tree builder finds no layout for its dummy-load inverter with two
# corners loaded (CTS-0118), so it balances without dummy loads.
# Clock wires keep the default width and spacing: with the tree builder's
# wider rule, the slice's global route after timing repair spent over an
# hour taking that rule off its clock nets one at a time to clear
# congestion (GRT-0273), and did not finish.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# SRAMs back onto the tree

# the port at the root of any clock net, through buffers, inverters and
# clock gates, or "" where another cell drives it
proc clock_port_of { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $master] || [string match INV* $master] } {
      set net [buffer_input_net $inst]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# tree nets: net, driving buffer, its location, the port at the root
# Only nets of the ungated tree qualify: the walk from the net back to the
# clock port may pass buffers only (the tree's and its delay buffers),
# never a clock gate.
set tree_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  set root [ungated_port $net]
  if { $root != "" } {
    lappend tree_nets [list $net [$driver getInst] {*}[[$driver getInst] getLocation] $root]
  }
}
if { [llength $sram_clock_pins] > 0 && [llength $tree_nets] == 0 } {
  error "no ungated clock net for the SRAMs"
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# First each SRAM gets a tree buffer of its own beside its clock pin, fed
# from the net that feeds the nearest leaf buffer of its clock. Hung on the
# leaf net itself, the four SRAMs of a slice loaded one buffer and clocked
# 100 ps after the flops.
set index 0
set sram_buffers {}
foreach entry $sram_clock_pins {
  lassign $entry iterm port
  lassign [pin_centre $iterm] x y
  set best ""
  foreach tree_net $tree_nets {
    lassign $tree_net net driver net_x net_y root
    if { $root != $port } {
      continue
    }
    set leaf 1
    foreach load [$net getITerms] {
      if { $load != [$net getFirstOutput] && [string match clkbuf* [[$load getInst] getName]] } {
        set leaf 0
      }
    }
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $leaf && ($best == "" || $distance < $best_distance) } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no leaf of the $port tree for [[$iterm getInst] getName]"
  }
  set feed [buffer_input_net [[$best getFirstOutput] getInst]]
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm connect $feed
  # beside the pin, outside the SRAM
  set macro [$inst getBBox]
  if { $x - [$macro xMin] < [$macro xMax] - $x } {
    set buffer_x [expr { [$macro xMin] / 1000.0 - 4.0 }]
  } else {
    set buffer_x [expr { [$macro xMax] / 1000.0 + 4.0 }]
  }
  insert_buffer -buffer_cell $clock_buffer -net [$feed getName] \
    -load_pins [get_pins [$inst getName]/$pin] -location [list $buffer_x [expr { $y / 1000.0 }]] \
    -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  # insert_buffer appends a number to the names given: find it by the pin
  lappend sram_buffers [list $iterm $port [[[$iterm getNet] getFirstOutput] getInst]]
  incr index
}

# Clock gates against the free registers of their clock, unless the level
# keeps the tree builder's balance. This comes after the SRAM buffers:
# insert_buffer stops with EST-0104 once the estimator has run and a pin
# has been moved round it.
if { ![info exists balance_clock_gates] } {
  set balance_clock_gates 1
}
set ::clock_tree_built 1
read_constraints
set gate_ports {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] != "NULL" } {
    set port [ungated_port [[$inst findITerm CLK] getNet]]
    if { $balance_clock_gates && $port != "" && $port ni $gate_ports } {
      lappend gate_ports $port
    }
  }
}
foreach port $gate_ports {
  foreach line [balance_clock_gates $port 10.0 BUFx2_ASAP7_75t_L 4] {
    puts "clock gates of $port: $line"
  }
}

# Then each buffer moves to the tree net whose arrival puts its SRAM
# sram_clock_lead ps (slow corner) ahead of the mean register of its clock.
# The SRAMs' inputs hold for 50 ps after the clock at every corner. Clocked
# with the leaves, which put them 40 ps (slice) to 70 ps (exchange) after
# the mean register, their inputs took 2,433 and 9,076 hold buffers at the
# tree (the tree of R8, and C3), which the global routes after repair could
# not carry. Their outputs had 330 to 550 ps of slack at the slow corner,
# and their inputs 50 ps once those buffers were in.
if { ![info exists sram_clock_lead] } {
  set sram_clock_lead 60
}
if { [llength $sram_buffers] > 0 } {
  set ::clock_tree_built 1
  read_constraints
  estimate_parasitics -placement
  # mean register arrival of each clock port's tree
  set sums {}
  set counts {}
  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getName] in $macro_masters || [string match ICG* [$master getName]] || ![$master isSequential] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isClocked] || [$iterm getNet] == "NULL" } {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if { $arrival == "" } {
        continue
      }
      set root [ungated_port [$iterm getNet]]
      if { $root == "" } {
        # behind a clock gate: the walk up passes the gate to the port
        set root [clock_port_of [$iterm getNet]]
      }
      if { ![dict exists $sums $root] } {
        dict set sums $root 0.0
      }
      dict set sums $root [expr { [dict get $sums $root] + $arrival }]
      dict incr counts $root
    }
  }
  # One SRAM buffer a net: three of the exchange's on one leaf net loaded it
  # so that they came 24 to 69 ps after their target (trial of bf76eeb).
  set taken {}
  foreach entry $sram_buffers {
    lassign $entry iterm port buffer
    if { ![dict exists $counts $port] } {
      error "no register on the $port tree"
    }
    set mean [expr { [dict get $sums $port] / [dict get $counts $port] }]
    set target [expr { $mean - $sram_clock_lead }]
    set sram_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    # delay from the feed net's driver to the SRAM pin, as it stands
    set feed [buffer_input_net $buffer]
    set feed_driver [$feed getFirstOutput]
    set feed_arrival [arrival [get_pins [[$feed_driver getInst] getName]/[[$feed_driver getMTerm] getName]]]
    set through [expr { [arrival $sram_pin] - $feed_arrival }]
    lassign [$buffer getLocation] buffer_x buffer_y
    set best ""
    foreach tree_net $tree_nets {
      lassign $tree_net net driver net_x net_y root
      if { $root != $port || [$net getName] in $taken } {
        continue
      }
      set distance [expr { (abs($net_x - $buffer_x) + abs($net_y - $buffer_y)) / 1000.0 }]
      set driver_iterm [$net getFirstOutput]
      set arrival [arrival [get_pins [$driver getName]/[[$driver_iterm getMTerm] getName]]]
      # 0.2 ps a micron for the longer wire to a farther driver
      set cost [expr { abs($arrival + $through - $target) + 0.2 * $distance }]
      if { $best == "" || $cost < $best_cost } {
        set best $net
        set best_cost $cost
      }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    lappend taken [$best getName]
    lappend moved [list $sram_pin $target $mean $buffer $port]
  }
  estimate_parasitics -placement

  # An SRAM more than 15 ps off its target tries the eight free tree nets
  # that the same estimate ranks next, each measured in place, and keeps
  # the nearest. The estimate misses the longer wire to a far driver: with
  # one buffer a net the exchange's queues came from 65 ps before to 61 ps
  # after their target (trial of f697d0b), and a second choice from the
  # delay the buffer then showed moved them as far the other way.
  set retried 0
  foreach entry $moved {
    lassign $entry sram_pin target mean buffer port
    set error [expr { abs([arrival $sram_pin] - $target) }]
    if { $error <= 15.0 } {
      continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set through [expr { [arrival $sram_pin] - [driver_arrival $feed] }]
    lassign [$buffer getLocation] buffer_x buffer_y
    set ranked {}
    foreach tree_net $tree_nets {
      lassign $tree_net net driver net_x net_y root
      if { $root != $port || [$net getName] in $taken } {
        continue
      }
      set distance [expr { (abs($net_x - $buffer_x) + abs($net_y - $buffer_y)) / 1000.0 }]
      lappend ranked [list [expr { abs([driver_arrival $net] + $through - $target) + 0.2 * $distance }] $net]
    }
    set best $feed
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      set net [lindex $candidate 1]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set value [expr { abs([arrival $sram_pin] - $target) }]
      if { $value < $error } {
        set best $net
        set error $value
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    if { $best != $feed } {
      set taken [lsearch -all -inline -not -exact $taken [$feed getName]]
      lappend taken [$best getName]
      incr retried
    }
  }
  puts "SRAM clock buffers moved after a trial: $retried"
  foreach entry $moved {
    lassign $entry sram_pin target mean buffer
    puts [format "%s fed from %s: clock at %.0f ps, target %.0f, register mean %.0f" \
      [get_full_name $sram_pin] [[buffer_input_net $buffer] getName] [arrival $sram_pin] $target $mean]
  }
}
detailed_placement

# Port registers into a window round the register mean: 20 ps early to
# 5 ps late, since output paths are the tighter side of the port budgets and
# sign-off allows 50 ps either way. A level may leave this out.
if { ![info exists balance_port_registers] } {
  set balance_port_registers 1
}
if { $balance_port_registers } {
  set ::clock_tree_built 1
  read_constraints
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_full_name $source]
      foreach line [balance_port_registers $port 20.0 5.0 BUFx2_ASAP7_75t_L] {
        puts "port registers of $port: $line"
      }
    }
  }
}

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_before_repair

# repair
repair_setup_and_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts

write_db $::env(OUTPUT)
