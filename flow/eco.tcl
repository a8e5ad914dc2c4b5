# ECO on the routed database: slew, setup and hold repair on the extracted
# parasitics, then a detailed route of what the repair changed
#
# The tree is balanced on estimated wires. Once routed, a partition's gated
# groups run later than its free registers (the slice's by about 80 ps at
# the slow corner, third_pass.rst), and a fresh global route after a repair
# undoes what the repair found. This stage repairs what the routed layout
# shows and gives the changed nets new guides. How much of the rest it
# routes again depends on ECO_REROUTE (below).
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/route_check.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
# A second round starts from a database with fillers, which leave no room
# for new cells.
remove_fillers
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
set reports $level_dir/reports
file mkdir $reports
set stage eco
if { [info exists ::env(ECO_STAGE)] } {
  set stage $::env(ECO_STAGE)
}
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "no global routes in the database"
}

# The figures before come from the detailed routes. The resizer estimates
# the nets that it changes from placement; every other net keeps its
# extracted parasitics.
proc read_extracted { spef } {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  estimate_parasitics -placement
  read_spef $spef
}
# Extraction drops the router's patches from the wires in memory, and the
# changed mode keeps those wires: the slice's first ECO of that kind found
# broken connectivity on thousands of unchanged nets, and the router
# crashed (eighth pass). The routed database is extracted in a session of
# its own.
set ::env(SPEF) $level_dir/${stage}_before.spef
exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl >& $level_dir/logs/${stage}_extract.log
estimate_parasitics -placement
read_spef $level_dir/${stage}_before.spef
# The constraints come after the parasitics, as in every routed stage:
# they refer the ports to the register whose clock arrives nearest the
# mean (at_mean_arrival), and read before the parasitics the top's round
# took a register 63 ps early at SS and 42 ps early at FF on D17's routes.
# Its hold repair then added 1,339 buffers for misses that sign-off, which
# reads the parasitics first, did not see (-19.6 ps at FF on 1,216
# endpoints, against -4.0 ps on 3 in W24).
set ::clock_tree_built 1
read_constraints
report_stage ${stage}_before_repair

# Clock leaf nets that are slow at their far pins (a third round names the
# limit, ECO_CLOCK_SLEW, in ps at SS). After the detailed route, the
# exchange's port-register leaves reached 150 to 166 ps of slew at TT at
# their far pins, against 60: their sinks span up to 40 x 90 um, and the
# BUFx12 that drives them had 15 to 23 ps at its output. The slice's worst
# (164 ps at TT) had its nine sinks within 22 x 10 um, and its wire ran
# 35 um south and back on M2 and M3 (the E23 layout). A net whose sinks
# spread over more than ECO_CLOCK_SPAN um is split in two by location and
# the far group gets a buffer of the tree's own kind at its centre; every
# other slow net loses its wires and is routed again along new guides.
proc clock_sink_pins { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] == "INPUT" } {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc slow_clock_nets { limit_ps } {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set worst 0
    foreach iterm [clock_sink_pins $net] {
      set slew [expr { [get_property [iterm_pin $iterm] slew_max] }]
      set worst [expr { max($worst, $slew) }]
    }
    if { $worst > $limit_ps } {
      lappend slow [list $net $worst]
    }
  }
  return $slow
}
# two groups of sinks by location, seeded with the two sinks farthest apart
proc split_by_location { iterms } {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set far 0
  set seeds [list [lindex $points 0] [lindex $points 1]]
  foreach a $points {
    foreach b $points {
      set d [expr { abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2]) }]
      if { $d > $far } {
        set far $d
        set seeds [list $a $b]
      }
    }
  }
  set centres {}
  foreach seed $seeds {
    lappend centres [lrange $seed 1 2]
  }
  for { set pass 0 } { $pass < 6 } { incr pass } {
    set groups [list {} {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_d ""
      foreach centre $centres index {0 1} {
        set d [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $best_d == "" || $d < $best_d } {
          set best_d $d
          set best $index
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centres {}
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        set sx [expr { $sx + [lindex $point 1] }]
        set sy [expr { $sy + [lindex $point 2] }]
      }
      set n [expr { max(1, [llength $group]) }]
      lappend centres [list [expr { $sx / $n }] [expr { $sy / $n }]]
    }
  }
  return [list $groups $centres]
}
proc span_um { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0 }]
}
# Each net's pins and where their cells stand, to find what the repair and
# the legalizer change.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_signature { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The cells that the repair added or resized
proc changed_cells {} {
  global cells_before
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] != "PLACED" } {
      continue
    }
    if { ![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] != [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  return $changed
}

# In the changed mode the cells that the repair left alone are locked
# through legalization, and the new and resized ones keep a site clear on
# each side. Abutted to an unchanged flip-flop, new hold buffers left its
# scan-enable pin without an access point, and the router stopped
# (DRT-1231, eighth pass).
proc hold_unchanged_cells {} {
  global lock_unchanged cells_before
  if { !$lock_unchanged } {
    return
  }
  set changed [changed_cells]
  set names {}
  foreach inst $changed {
    lappend names [$inst getName]
  }
  set changed_names [dict create]
  foreach name $names {
    dict set changed_names $name 1
  }
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $changed_names [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  # get_cells takes one name at a time here: handed the list, it escapes
  # the brackets of names such as rx5.header\[8\]_reg once more and finds
  # nothing (STA-0349), and those cells went without padding (E25).
  set padded {}
  foreach name $names {
    lappend padded {*}[get_cells $name]
  }
  if { [llength $padded] != [llength $names] } {
    error "eco: [expr { [llength $names] - [llength $padded] }] changed cells not found by name"
  }
  if { [llength $padded] > 0 } {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  puts "eco: [llength $names] cells added or resized, $locked locked through legalization"
}

proc release_unchanged_cells {} {
  global lock_unchanged cells_before
  if { !$lock_unchanged } {
    return
  }
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
      if { [dict get $cells_before [$inst getName]] != [cell_signature $inst] } {
        incr moved
      }
    }
  }
  if { $moved > 0 } {
    error "eco: $moved locked cells moved"
  }
}

# ECO_REROUTE, set per level in flow.mk:
# - changed: every cell that the repair leaves as it was stays where it
#   stands, and only the changed nets lose their wires and are routed
#   again, along new guides. Every other wire stays. On the slice's D8
#   routes (3,696 changed nets) the router stopped on a pin without access
#   (DRT-1231) with padded new cells too, and once the nets round that cell
#   had lost their wires it stayed at 4,289 violations from its 12th
#   iteration to its 18th (ninth pass), so no level uses it yet.
# - incremental: the changed nets get new guides and every other guide is
#   kept, but every signal wire goes and the level is routed again.
# - fresh: every signal net but the clock nets is routed again from the
#   global route up. The exchange's incremental guides for 8,661 changed
#   nets led the detailed router from 37,672 violations to 11,999 in four
#   iterations (D3), and for 12,504 changed nets from 42,856 to 19,320 in
#   three (ninth pass), where a fresh route converged in under an hour.
#   With the clock nets routed again as well, the fresh route took it from
#   -148.7 ps to -220.0 ps (E10).
set reroute $::env(ECO_REROUTE)
if { $reroute ni {changed incremental fresh} } {
  error "ECO_REROUTE must be changed, incremental or fresh, not $reroute"
}
# The changed mode always locks the unchanged cells through legalization;
# a round in another mode does so with ECO_LOCK_UNCHANGED=1. Left free, the
# legalizer moved enough cells round the exchange's third-round repair
# (2,623 new and resized cells) that 15,898 nets changed, against 5,315
# with them locked, and its route along the guides stood at 43,338
# violations after three iterations of 9 minutes each (X7).
set lock_unchanged [expr { $reroute == "changed" }]
if { [info exists ::env(ECO_LOCK_UNCHANGED)] && $::env(ECO_LOCK_UNCHANGED) == 1 } {
  set lock_unchanged 1
}
# insert_buffer legalizes through the detailed placer, which must have run
# once in the session; on the routed database it moves no cell, and one
# that it did move would count as changed below.
if { [info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) != "" } {
  detailed_placement
}
set before [net_signatures]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_signature $inst]
}
# The layers and their capacity adjustment as in the global route stage,
# which a new session does not keep
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
if { $reroute in {changed incremental} } {
  global_route -start_incremental
}

set clock_reroute {}
if { [info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) != "" } {
  set span_limit $::env(ECO_CLOCK_SPAN)
  set split 0
  foreach entry [slow_clock_nets $::env(ECO_CLOCK_SLEW)] {
    lassign $entry net worst
    set sinks [clock_sink_pins $net]
    set driver_inst [[$net getFirstOutput] getInst]
    lassign [$driver_inst getLocation] dx dy
    set span [span_um $sinks]
    if { [llength $sinks] < 2 || $span <= $span_limit } {
      # Sinks close together but far from their driver (ECO_CLOCK_REACH, in
      # um from the driver to the sinks' centre): the slice's two slow
      # leaves drive registers in the pocket between the mask SRAM and the
      # east edge from a buffer west of the SRAM, and a new guide took the
      # same way round the SRAM's south end (E24). Those sinks get a buffer
      # of their own at their centre, so that one input pin hangs on the
      # long wire and the registers see short wires. X8 tried this in a
      # round that routed only the changed nets, and its route stopped on
      # pins without access (DRT-1231); the slice's third round routes
      # along the kept guides instead.
      set sx 0
      set sy 0
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set cx [expr { $sx / [llength $sinks] }]
      set cy [expr { $sy / [llength $sinks] }]
      set reach [expr { (abs($cx - $dx) + abs($cy - $dy)) / 1000.0 }]
      if { [info exists ::env(ECO_CLOCK_REACH)] && $::env(ECO_CLOCK_REACH) != ""
           && [llength $sinks] > 1 && $reach > $::env(ECO_CLOCK_REACH) } {
        set pins {}
        foreach iterm $sinks {
          lappend pins [iterm_pin $iterm]
        }
        set buffer_name "clksplit_[incr split]"
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name [get_nets [$net getName]]] \
          -load_pins $pins -location [list [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "eco: clock net %s, %.1f ps at SS, sinks within %.1f um and %.1f um from the driver: all %d behind %s" \
          [$net getName] $worst $span $reach [llength $sinks] $buffer_name]
        continue
      }
      puts [format "eco: clock net %s, %.1f ps at SS, sinks within %.1f um: routed again" [$net getName] $worst $span]
      lappend clock_reroute $net
      continue
    }
    lassign [split_by_location $sinks] groups centres
    # the group farther from the driver gets the new buffer
    set far_index 0
    set far_d -1
    foreach centre $centres index {0 1} {
      set d [expr { abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy) }]
      if { $d > $far_d } {
        set far_d $d
        set far_index $index
      }
    }
    set pins {}
    foreach point [lindex $groups $far_index] {
      lappend pins [iterm_pin [lindex $point 0]]
    }
    lassign [lindex $centres $far_index] cx cy
    set buffer_name "clksplit_[incr split]"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name [get_nets [$net getName]]] \
      -load_pins $pins -location [list [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "eco: clock net %s, %.1f ps at SS over %.1f um: %d of %d sinks behind %s" \
      [$net getName] $worst $span [llength $pins] [llength $sinks] $buffer_name]
  }
  foreach net [$block getNets] {
    if { [string match clksplit_* [$net getName]] } {
      $net setSigType CLOCK
    }
  }
  puts "eco: $split slow clock nets split, [llength $clock_reroute] routed again"
}
# Slew and capacitance first: the slice's first routed database left 90
# pins over the 320 ps slew limit at SS in sign-off's extraction. Sign-off
# times the slow corner at maximum RC, this stage at nominal: with a margin
# of 10% the repair found 10 pins where sign-off then found 45, up to
# 359 ps (E2, W3), so the margin is 30%.
# The fanout limit splits nets whose far pins the driver's slew does not
# show: the slice's sign-off found all of its 46 slow pins on one BUFx24
# net of 92 AO21 inputs, 367 ps at the far end (W5). A level may leave it
# out (ECO_MAX_FANOUT=0): in the exchange it split 537 nets with 1,362
# buffers, and its route along the guides then stood at 25,433 violations
# after three iterations (ninth pass).
set max_fanout 32
if { [info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) != "" } {
  set max_fanout $::env(ECO_MAX_FANOUT)
}
if { $max_fanout > 0 } {
  set_max_fanout $max_fanout [current_design]
}
# A third round bounds wire length harder (ECO_MAX_WIRE_LENGTH): the
# exchange's 80 slow pins after its second round sat on vertical nets of
# 90 to 110 um that the bound of 160 left whole (W19).
set max_wire_length 160
if { [info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) != "" } {
  set max_wire_length $::env(ECO_MAX_WIRE_LENGTH)
}
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_wire_length

# Setup, with a margin for sign-off's extraction and the new detailed
# route. Sign-off read the slice's worst path 12.8 ps below this stage's
# own (E3 -43.0 ps, W5 -55.8 ps); with a margin of 15 ps the repair ended at
# -0.6 ps against it, the route after it at -9.7 ps and sign-off at
# -17.3 ps (E6, W9). Buffer removal stays off: on global-route parasitics
# its unbuffering move crashed the resizer (signal 11, first ECO of the
# slice).
# It runs in functional mode, as the other stages' setup repairs do. Left
# with scan_en free, the top's repair began on the scan-enable pins of the
# register port's flip-flops (-597.7 ps into reg_rdata[21]_reg/SE, a path
# that neither mode times at sign-off) and ended on them at -97.6 ps (E31).
functional_mode 1
repair_timing -setup -setup_margin 30 -skip_buffer_removal -repair_tns 100 \
  -max_utilization $max_utilization
functional_mode 0
# hold in functional mode with its margin, then the shift paths, as in
# repair_setup_and_hold, but with a margin on the shift paths too: repaired
# to zero, one read -0.2 ps in sign-off (W9); repaired to 3 ps, 11 FIFO
# scan inputs read -3.3 ps at FF after the new detailed route (W11), so
# the margin is 8 ps. Only scan inputs take it in practice: their shift
# paths run at a tenth of the functional clock.
set shift_hold_margin 8
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
# Edge hold (a third round names ECO_EDGE_INPUTS and ECO_EDGE_HOLD_MARGIN):
# the partition inputs that the top feeds straight from its own input ports
# are repaired against a minimum input delay below the constraints' 0 ps.
# The top balances its trunk at SS, and at FF its partition pins came out
# up to 41 ps late against the top's mean after its global route (R33);
# the hold buffers that the top then needed, 1,676 of them, crowded the
# 4.32 um strip between the exchange and the east edge, where the nets
# went round the exchange. The delay belongs inside the partition, beside
# its input registers. The minimum delays are set back to 0 after the
# repair, as the constraints have them.
set edge_inputs {}
if { [info exists ::env(ECO_EDGE_INPUTS)] && $::env(ECO_EDGE_INPUTS) != "" } {
  set edge_inputs [get_ports $::env(ECO_EDGE_INPUTS)]
  set chosen [array get ::clock_arrival::chosen clk_core,*]
  if { [llength $chosen] != 2 } {
    error "eco: the constraints chose no single reference register for clk_core"
  }
  set edge_reference [list -clock clk_core -reference_pin [lindex $chosen 1]]
  puts "eco: [llength $edge_inputs] edge inputs repaired against -$::env(ECO_EDGE_HOLD_MARGIN) ps"
  set_input_delay {*}$edge_reference -min [expr { -$::env(ECO_EDGE_HOLD_MARGIN) }] $edge_inputs
}
functional_mode 1
repair_timing -hold -hold_margin 5 -max_utilization $max_utilization -max_buffer_percent 40
functional_mode 0
repair_timing -hold -hold_margin $shift_hold_margin -max_utilization $max_utilization -max_buffer_percent 40
if { [llength $edge_inputs] > 0 } {
  set_input_delay {*}$edge_reference -min 0 $edge_inputs
}
# The resizer leaves a few shift paths in each round (RSZ-0066), where the
# flip-flop that drives a scan input also drives functional logic. Those
# scan inputs get delay cells of their own, one a round: shift mode alone
# reads them, at a tenth of the functional clock.
# A scan input within the shift margin counts as short: sign-off's
# extraction put 8 of them 0.6 ps short that this stage's own passed with
# 0 (E2, W3), and 11 of them 3.3 ps short with 3 (W11).
proc pad_scan_inputs { delay_cell rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    set pins {}
    global shift_hold_margin
    foreach path [find_timing_paths -path_delay min -corner ff -slack_max $shift_hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if { [get_property $pin lib_pin_name] == "SI" } {
        lappend pins $pin
      }
    }
    if { [llength $pins] == 0 } {
      break
    }
    puts "scan inputs short of hold at FF, round $round: [llength $pins]"
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_cell -net [get_full_name [get_nets -of_objects $pin]] \
        -load_pins $pin -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
        -buffer_name scan_hold -net_name scan_hold_net
    }
  }
}
# insert_buffer legalizes through the detailed placer, which must have run
# once in the session (a crash in its pointOffMacro otherwise).
hold_unchanged_cells
detailed_placement
pad_scan_inputs HB4xp67_ASAP7_75t_L 4
set_dont_use $delay_cells
hold_unchanged_cells
detailed_placement
check_placement -verbose
release_unchanged_cells

# The changed nets: new ones, and those whose pins changed or moved. With
# only their wires removed and unchanged cells free to move in
# legalization, the slice's router began with over a million violations
# (second ECO of the slice), so the changed mode locks those cells.
set changed {}
set after [net_signatures]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [dict get $after $name] } {
    lappend changed $net
  }
}
puts "eco: [llength $changed] nets changed or new"

# A net that the route before left with violations gets new guides too. The
# slice's first round left three nets on M4 over the mask SRAM, along the
# guides of its congested fresh global route (23 shorts after a second
# round that kept those guides, tenth pass).
set flagged {}
if { [info exists ::env(ECO_PREVIOUS_DRC)] && $::env(ECO_PREVIOUS_DRC) != "" } {
  set file [open $::env(ECO_PREVIOUS_DRC)]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [lsearch -exact $flagged $net] < 0 } {
      lappend flagged $net
    }
  }
  close $file
  puts "eco: [llength $flagged] nets with violations in the route before"
}
proc destroy_signal_wires { { keep_clocks 0 } } {
  foreach net [[ord::get_db_block] getNets] {
    if { $keep_clocks && [$net getSigType] == "CLOCK" } {
      continue
    }
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
file delete $reports/congestion_${stage}.rpt
if { $reroute == "changed" } {
  # the global router routes a net again only once it has lost its wires
  foreach net [concat $changed $flagged $clock_reroute] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_${stage}.rpt -allow_congestion
} elseif { $reroute == "incremental" } {
  foreach net [concat $flagged $clock_reroute] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_${stage}.rpt -allow_congestion
  destroy_signal_wires
} else {
  # The wires go first: the global router leaves a net that has wires as it
  # is (1,527 of 64,720 nets routed in the first try, the new ones). The
  # clock nets keep theirs, so that the tree stays as the repair measured
  # it: routed again, the exchange's hold went from -18.8 ps to -79.9 ps
  # (E10).
  destroy_signal_wires 1
  # a clock net whose pins moved in legalization is routed again: kept, the
  # wire of a port-register delay buffer that had moved stopped the router
  # (DRT-0206, checkConnectivity, ninth pass)
  foreach net $changed {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_${stage}.rpt \
    -verbose -allow_congestion
}

# In the changed mode the router can stop on a pin that it finds no access
# to (DRT-1231): the slice's stopped on the scan-enable pin of an unchanged
# flip-flop whose net the repair had split, with every wire round the cell
# kept. The wires of every net on that cell and on the cells within 2 um go
# too, their guides stay, and the route starts again, up to five times.
proc cell_of_pin { name } {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $slash - 1 }]]]
  return $inst
}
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
if { $reroute == "changed" } {
  set routed 0
  for { set attempt 0 } { $attempt < 5 } { incr attempt } {
    set attempt_log $reports/${stage}_route_attempt.log
    file delete $attempt_log
    if { ![catch { tee -file $attempt_log [list route_detailed $reports/${stage}_route_drc.rpt] } message] } {
      set routed 1
      break
    }
    set file [open $attempt_log]
    set text [read $file]
    close $file
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
      error "eco: the detailed route stopped: $message"
    }
    set inst [cell_of_pin $pin]
    if { $inst == "NULL" } {
      error "eco: no cell found for $pin"
    }
    puts "eco: no access to $pin, [clear_round $inst] nets round [$inst getName] lose their wires"
  }
  if { !$routed } {
    error "eco: the detailed route stopped on pins without access five times"
  }
} else {
  route_detailed $reports/${stage}_route_drc.rpt
}

# Fillers of each threshold voltage: the placer fills each gap with the
# implant of the cells beside it (DPL-0050 with LVT fillers alone).
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

count_router_violations $reports/${stage}_route_drc.rpt

# The database is written before the extraction, which drops the router's
# patches: written after it, the slice's first routed database lost them
# all, and sign-off found 9,166 minimum-area misses on M2 to M4.
write_db $::env(OUTPUT)
read_extracted $level_dir/${stage}_after.spef
report_stage $stage
