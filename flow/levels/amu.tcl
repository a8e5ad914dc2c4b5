# amu: the top, with four slices, the exchange and the two list register files
source $::env(FLOW_DIR)/levels/top_outline.tcl

set top_layer M7
set pin_layers {M4 M6}
set south_pin_layers {M5 M7}
# The top's supply stays on M7 and below, so the bumps feed its M7 straps
# and the M6 and M7 mesh alone spreads their current: both layers carry a
# pair of straps of the widest allowed width, 0.544 um, every 5.4 um.
set strap_layers {M5 M6 M7}
set strap_widths {
  M6 {0.544 0.128 5.4 2.7}
  M7 {0.544 0.128 5.4 2.7}
}
# The top's cells fill a narrow column and a strip, well under the target
# density. The routability loop made the placer diverge there (GPL-0305).
set place_density 0.50
set place_options {}
# The partitions count as placed area, so the top's core is 83% full
# before its own cells grow.
set max_utilization 95
set setup_repair_tns 0
# Hold waits for the trunk. The placement stage times with ideal clocks, and
# under them the partitions' fast views can put an output before the clock
# edge: the exchange's arr2_data[74] read -47.8 ps on E21's view against
# +45.6 ps on E18's, and the placement's hold repair ran out of buffers on
# 2,709 such endpoints (tenth pass).
set place_hold_repair 0

# The clock trunk to the partitions (flow/clock_split.tcl, clock_trunk.tcl)
set trunk_clock clk_core
set trunk_clock_port clk_core
set trunk_net_name clk_core_trunk
# The tree stage's balance of port registers (flow/clock_gates.tcl) has not
# been tried at the top, whose partition pins take their clock from the
# trunk after that stage; it stays off here until it is.
set balance_port_registers 0

# The trunk climbs the top column 3 um west of the exchange, clear of the
# list register files.
proc trunk_x {} {
  set box [[exchange] getBBox]
  return [expr { [$box xMin] / 1000.0 - 3.0 }]
}

proc slices {} {
  return [insts_of amu_slice]
}

proc exchange {} {
  return [lindex [insts_of amu_exchange] 0]
}

# the input pins on a net and behind the port buffers on it
proc loads_through_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The top's own scan outputs stay bare through buffer_ports: the RTL ties
# them low, and the scan stitch puts the port's buffer in for the tie.
proc unbuffered_nets {} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match scan_out* [$bterm getName]] } {
      continue
    }
    set driver [[$bterm getNet] getFirstOutput]
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] } {
      lappend nets [$bterm getNet]
    }
  }
  return $nets
}

# The top's own chains are the scan_in bits that reach no partition, and
# the last of them is the register-domain chain.
proc scan_chain_ports {} {
  set chains {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set own 1
    foreach iterm [loads_through_buffers [$bterm getNet]] {
      if { [[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
        set own 0
      }
    }
    if { $own } {
      lappend chains $index
    }
  }
  set chains [lsort -integer $chains]
  return [list clk_core [lrange $chains 0 end-1] clk_reg [lrange $chains end end]]
}

proc die_of { inst } {
  set master [$inst getMaster]
  return [list [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }]]
}

# The rows run out to the west and east die edges, so the reset gates of
# the transfer outputs can stand beside their pins, west of the slices and
# east of the exchange.
proc derive_outline { cell_area macro_area } {
  global top_edge
  set top [top_outline]
  set width [dict get $top width]
  set height [dict get $top height]
  return [dict create die [list $width $height] margin $top_edge \
    core [list 0 $top_edge $width [expr { $height - $top_edge }]]]
}

# Slices 0 to 3 from the south in a column on the west edge, all R0, and
# the exchange on the east edge below the north margin. The list register
# files stand in the top column, 12.96 um east of the slices so that the
# slices' east pins keep their M4 access, with their pins facing west
# toward the slices that read the lists: list A level with the midpoint of
# the list-read pins of slices 0 and 1, list B with those of slices 2 and
# 3. At mid-height, where they stood first, they took a quarter of the
# column's width just where the steering gathers the arrival buses, and
# global routing overflowed there.
proc place_macros {} {
  global top_edge slice_gap
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [expr { [$die dx] / 1000.0 }]
  set die_height [expr { [$die dy] / 1000.0 }]

  set slices [slices]
  if { [llength $slices] != 4 } {
    error "expected four amu_slice instances"
  }
  lassign [die_of [lindex $slices 0]] slice_width slice_height
  set index 0
  foreach slice $slices {
    set y [expr { $top_edge + $index * ($slice_height + $slice_gap) }]
    place_macro -macro_name [$slice getName] -location [list $top_edge $y] -orientation R0
    incr index
  }

  set exchange [exchange]
  lassign [die_of $exchange] exchange_width exchange_height
  set x [expr { $die_width - $top_edge - $exchange_width }]
  set y [exchange_bottom $exchange_height]
  place_macro -macro_name [$exchange getName] -location [list $x $y] -orientation R0

  set lists [insts_of fakeregfile_128x64]
  if { [llength $lists] != 2 } {
    error "expected two fakeregfile_128x64"
  }
  set x [expr { round(($top_edge + $slice_width + 12.96) / 0.432) * 0.432 }]
  # Each slice's list-read pins stand at 82% of its east edge's height
  # (72.1 to 84.3 um of 95.0 in the first full pass).
  set list_height [expr { [[[lindex $lists 0] getMaster] getHeight] / 1000.0 }]
  set pitch [expr { $slice_height + $slice_gap }]
  set centres {}
  foreach pair {0 2} {
    lappend centres [expr { $top_edge + ($pair + 0.5) * $pitch + 0.82 * $slice_height }]
  }
  foreach list $lists centre $centres {
    set y [expr { floor(($centre - $list_height / 2) / 0.048) * 0.048 }]
    place_macro -macro_name [$list getName] -location [list $x $y] -orientation R0
  }
}

# A top port that goes straight to a partition pin is placed level with
# that pin and on its layer, so the top's wire is a short straight stub.
proc place_pin_beside { port inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "no pin $pin on [$inst getName] for $port"
  }
  set box [$iterm getBBox]
  set geometry [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
  set die [[ord::get_db_block] getDieArea]
  if { [$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] } {
    set x [expr { [$die xMin] / 1000.0 }]
  } else {
    set x [expr { [$die xMax] / 1000.0 }]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Outputs whose driver also reads rst_core_n, directly or through
# buffers: the reset gates of the transfer outputs and step_done
proc reset_gates {} {
  set block [ord::get_db_block]
  set reset_nets [list [[$block findBTerm rst_core_n] getNet]]
  for { set index 0 } { $index < [llength $reset_nets] } { incr index } {
    foreach iterm [[lindex $reset_nets $index] getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend reset_nets [[$inst findITerm Y] getNet]
      }
    }
  }
  set gates {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if { [$input isInputSignal] && [$input getNet] in $reset_nets } {
          lappend gates [$bterm getName] [$iterm getInst]
        }
      }
    }
  }
  return $gates
}

# The torus outputs' reset synchronizer, with the buffers and inverters
# that it drives, stands in the north margin at the exchange's north-east
# corner, so that its gates on the east edge are at
# most about 350 um away, and its clock comes along the margin on M6. The
# placer put it at its gates' middle on the east edge, where the clock
# could reach it only across the exchange: 167 global-route overflows on
# the clock net, on M6 over the exchange (R41).
proc place_torus_reset {} {
  set block [ord::get_db_block]
  set box [[exchange] getBBox]
  set x [expr { [$box xMax] - 4000 }]
  set y [expr { [$box yMax] + 1080 }]
  set registers {}
  foreach inst [$block getInsts] {
    if { [string match {torus_reset.*} [$inst getName]] } {
      lappend registers $inst
    }
  }
  if { [llength $registers] != 2 } {
    error "expected the two registers of torus_reset, found [llength $registers]"
  }
  # the registers, and the buffers and inverters between them and the gates
  set moved $registers
  for { set index 0 } { $index < [llength $moved] } { incr index } {
    foreach output [[lindex $moved $index] getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set inst [$load getInst]
        if { [$load isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
             && [lsearch -exact $moved $inst] < 0 } {
          lappend moved $inst
        }
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "torus_reset and [expr { [llength $moved] - 2 }] buffers and inverters placed at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
}

# Each reset gate is moved beside its pin once the rest is placed, and
# legalization then puts it on the nearest row. The global placement stage
# keeps its output net out of buffer_ports, so the gate gets its port
# buffer here, between it and the pin: sign-off wants a buffer at every
# digital port (W17).
proc place_reset_gates {} {
  place_torus_reset
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {port gate} [reset_gates] {
    set box [[$block findBTerm $port] getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2 - $width / 2, [$die xMin]), [$die xMax] - $width) }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 - $height / 2 }]
    set y [expr { min(max($y, [$die yMin] + 4320), [$die yMax] - 4320 - $height) }]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set net [[$block findBTerm $port] getNet]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] -buffer_name port_reset -net_name port_reset_net
    puts "reset gate [$gate getName] ([[$gate getMaster] getName]) placed at $port, with a port buffer"
  }
  # buffer_ports has passed by now, and the scan stitch must be free to
  # take the ties off the own scan outputs' nets.
  foreach net [unbuffered_nets] {
    $net setDoNotTouch 0
  }
}

# Slot channel K on the west edge level with slice K, torus ports on the
# east edge level with the exchange's, and the rest on the south edge west
# of the keep-out: scan under the slice column's side, then clock, reset
# and the step handshake under the top column, then the register port.
proc place_level_pins {} {
  global south_pin_layers top_edge
  set block [ord::get_db_block]
  set slices [slices]
  set exchange [exchange]
  set placed 0

  for { set k 0 } { $k < 4 } { incr k } {
    foreach port [ports_matching "^sc${k}_"] {
      regsub "^sc${k}_" $port sc_ pin
      place_pin_beside $port [lindex $slices $k] $pin
      incr placed
    }
  }
  foreach port [ports_matching {^(tx|rx)[0-5]_}] {
    place_pin_beside $port $exchange $port
    incr placed
  }

  set top [top_outline]
  lassign [die_of [lindex $slices 0]] slice_width
  set from [expr { $top_edge + $slice_width }]
  set to [expr { [dict get $top width] - [dict get $top keepout] - $top_edge }]
  set south [concat \
    [ports_matching {^(scan_en|test_mode|scan_in|scan_out)}] \
    [ports_matching {^(clk_core|rst_core_n|step_start|step_done)$}] \
    [ports_matching {^(clk_reg|rst_reg_n|reg_)}]]
  place_edge_pins $south south $south_pin_layers $from $to
  incr placed [llength $south]

  if { $placed != [llength [$block getBTerms]] } {
    error "pins left without a side: [expr { [llength [$block getBTerms]] - $placed }]"
  }
}

# The keep-out for the chip's process monitor: no cells and no wires on
# any layer.
proc place_blockages {} {
  set block [ord::get_db_block]
  set top [top_outline]
  set side [dict get $top keepout]
  set width [dict get $top width]
  create_blockage -region [list [expr { $width - $side }] 0 $width $side]
  set dbu 1000

  # Rows end at the keep-out's west edge, so no tap or end cap lands inside.
  set edge [expr { round(($width - $side) * $dbu) }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] > round($side * $dbu) || [$box xMax] <= $edge } {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set sites [expr { ($edge - $x) / [$site getWidth] }]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
  }

  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
      odb::dbObstruction_create $block $layer \
        [expr { round(($width - $side) * $dbu) }] 0 [expr { round($width * $dbu) }] [expr { round($side * $dbu) }]
    }
  }
}

# The top's clock trunk and its own tree route on M6 and M7. The global
# router gives the clock layers to non-leaf clock nets only (those that
# drive no register). On M4 to M7 its overflow iterations in the top
# column, which starts with 7,019 overflows on the vertical layers between
# x = 120 and 160 um and y = 200 and 280 um, sent 19 of those nets more than
# 30 um out of their way (a two-pin net of 102 um took 342 um, out over
# the slices and back) and clocked the top's own registers up to 1,007.6 ps at SS,
# against 896.3 ps on the trunk stage's estimate (X9). On M6 and M7, which
# the column uses least, the latest came to 872.2 ps (X11); on M2 to M7,
# 1,055.9 ps (X10). Every stage sources this file before it names its
# routing layers, so the wrapper below puts the top's clock range into each
# call and the flow's scripts stay as the partitions read them.
set clock_route_layers M6-$top_layer
if { [info commands set_routing_layers] != "" && [info commands set_routing_layers_of_flow] == "" } {
  rename set_routing_layers set_routing_layers_of_flow
  proc set_routing_layers { args } {
    global clock_route_layers
    set index [lsearch -exact $args -clock]
    if { $index >= 0 } {
      lset args [expr { $index + 1 }] $clock_route_layers
    }
    puts "set_routing_layers $args"
    set_routing_layers_of_flow {*}$args
  }
}

# The flow derates every routing layer by a quarter for the global router.
# In the top column that left the vertical layers short at mid-height,
# where about 1,400 nets cross between the steering, the lists and the
# partitions' pins, and the router's overflow iterations sent them round
# detours over the partitions: a net with its driver 97 um from its load took
# 427 um (X17), and the global route read -704.4 ps before its repair (R38).
# With M3 to M7 derated by a tenth, the same placement routed without
# detours in 45 s and read -51.4 ps (X18). M2 keeps its quarter for the cell
# pins' access.
set global_route_adjustments [list M2 0.25 M3-$top_layer 0.10]
if { [info commands set_global_routing_layer_adjustment] != ""
     && [info commands set_global_routing_layer_adjustment_of_flow] == "" } {
  rename set_global_routing_layer_adjustment set_global_routing_layer_adjustment_of_flow
  proc set_global_routing_layer_adjustment { args } {
    global global_route_adjustments top_layer
    if { $args != [list M2-$top_layer 0.25] } {
      set_global_routing_layer_adjustment_of_flow {*}$args
      return
    }
    foreach { layers adjustment } $global_route_adjustments {
      puts "set_global_routing_layer_adjustment $layers $adjustment"
      set_global_routing_layer_adjustment_of_flow $layers $adjustment
    }
  }
}
