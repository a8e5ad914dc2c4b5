# Clock tree, then setup and hold repair on the propagated clocks
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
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
# them off before the tree is built and give each one a buffer of its own
# beside the nearest leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $macro_masters } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] != "NULL" } {
      lappend sram_clock_pins $iterm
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
# Only leaves of the ungated tree qualify: the walk from a leaf back to the
# clock port may pass buffers only (the tree's and its delay buffers),
# never a clock gate.
proc buffer_input { inst } {
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    }
  }
  return $input
}

proc ungated { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set input [buffer_input [$driver getInst]]
    if { $input == "NULL" } {
      return 0
    }
    set net $input
  }
  return 1
}

set leaf_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]] } {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { $iterm != $driver && ([string match clkbuf* [[$iterm getInst] getName]]
         || [string match ICG* [$master getName]]) } {
      set leaf 0
    }
  }
  if { $leaf && [ungated $net] } {
    lappend leaf_nets [list $net {*}[[$driver getInst] getLocation]]
  }
}
if { [llength $sram_clock_pins] > 0 && [llength $leaf_nets] == 0 } {
  error "no leaf clock net for the SRAMs"
}
# Each SRAM gets a tree buffer of its own beside its clock pin, fed from
# the net that feeds the nearest leaf buffer, so that it sits at the same
# depth as that leaf's registers. Hung on the leaf net itself, the four
# SRAMs of a slice loaded one buffer and clocked 100 ps after the flops.
set index 0
foreach iterm $sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set feed [buffer_input [[$best getFirstOutput] getInst]]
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
  puts [format "%s/%s fed from %s, beside the leaf %s" [$inst getName] $pin [$feed getName] [$best getName]]
  incr index
}
detailed_placement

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
