# amu_exchange: one copy on the top's east edge, from above the keep-out to
# the north edge
source $::env(FLOW_DIR)/levels/top_outline.tcl

set utilization 0.52
set top_layer M6
set pin_layers {M4 M6}
set strap_layers {M5 M6}
# At 0.60 (R17) the global route overflowed more than at 0.64 (241
# against 145, R14), in the same patch; the channels between the queues
# are kept free of cells instead (place_blockages).
set place_density 0.64
set place_options {-routability_driven}
set max_utilization 80
# Placement repairs every violating endpoint here. At 0% it left a weak
# SDFHx1-INVx1-BUFx3 arrival output untouched (-142.2 ps), while the tree
# stage, which repairs them all, reached -53.3 ps.
set setup_repair_tns 100
# The global routes left 5, 22, 145 and 241 overflows after 50 iterations
# (R3, R7, R14, R17), most in one patch beside the pin edges of queues 4
# and 3, at most a few tracks short on an edge (R17: 7 on M4, 3 on M2).
# The detailed router is left to detour round them, and its own violation
# count judges the result.
set grt_overflow_limit 400

# The height is what the top leaves above the keep-out, and the width
# follows from the area at the target utilization.
proc derive_outline { cell_area macro_area } {
  global utilization top_edge slice_gap
  set top [top_outline]
  set margin 1.08
  set die_height [expr { [dict get $top height] - $top_edge - [dict get $top keepout] - $slice_gap }]
  set die_height [expr { floor($die_height / 8.64) * 8.64 }]
  set core_area [expr { ($cell_area + $macro_area) / $utilization }]
  set core_width [expr { $core_area / ($die_height - 2 * $margin) }]
  set die_width [expr { ceil(($core_width + 2 * $margin) / 0.432) * 0.432 }]
  return [dict create die [list $die_width $die_height] margin $margin]
}

# The six departure queues stand in a column against the west edge, port 0
# at the north, spread evenly so that the gaps between them leave M2 and
# M4 for the buses that cross from the west pins; over the queues only M5
# and M6 are free. Each is mirrored, so its pin edge faces the port logic
# to the east.
proc place_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set queues [insts_of fakeram7_64x256]
  if { [llength $queues] != 6 } {
    error "expected six fakeram7_64x256, found [llength $queues]"
  }
  set height 46.8
  set bottom [expr { [$core yMin] / 1000.0 }]
  set top [expr { [$core yMax] / 1000.0 }]
  set gap [expr { ($top - $bottom - 6 * $height - 0.1) / 5 }]
  set x [expr { [$core xMin] / 1000.0 }]
  set index 0
  foreach queue $queues {
    set y [expr { $bottom + (5 - $index) * ($height + $gap) }]
    set y [expr { ceil($y / 0.048) * 0.048 }]
    place_macro -macro_name [$queue getName] -location [list $x $y] -orientation MY
    incr index
  }
}

# Torus ports on the east edge in six bands, port 0 at the north.
# On the west edge, which faces the top column, each slice's departure bus
# stands level with that slice's departure pins, so that it crosses the
# column straight; slice 0's, whose pins lie below the exchange, takes the
# lowest band. The arrivals for the steering, port 5 first so that each
# port's arrivals stand near the height of its torus band, then reset,
# scan and the sequencer's signals fill the rest of the edge from the
# bottom up. Each port's event and error flags and credit count go with its
# arrivals: at the north end with the sequencer's signals, tx5's flag
# register stood 240 um from its logic and missed setup by 220 ps (W13). The clock pin alone stands between the arrivals of ports 3
# and 2, near the middle of the edge: at the north end, the partition's own
# tree averaged 383 ps at the slow corner and set the level that the top's
# trunk balanced every partition to (run T2). With reset, scan and the
# sequencer's signals moved there too, the arrival buses shifted along the
# edge and the first global route left 522 overflows against R7's 22
# (run R11).
# The west pins are all on M6. The queue column stands against that edge
# and blocks M1 to M4, so a pin on M4 there has nowhere to go but up
# through the one-micron margin beside the die edge, and the first global
# route of this partition did not converge with half the west pins on M4.
# On M6 each one runs straight over the queues and comes down on the port
# logic's side.
# A port's arrivals, then its event and error flags and its credit count
proc port_outputs { port } {
  set flags {}
  foreach name {rx_atom tx_atom err_bad_header err_wrong_step err_parity} {
    lappend flags "${name}\[$port\]"
  }
  for { set bit [expr { 5 * $port }] } { $bit < 5 * $port + 5 } { incr bit } {
    lappend flags "tx_credits\[$bit\]"
  }
  return [concat [ports_matching "^arr${port}_"] $flags]
}

proc place_level_pins {} {
  global pin_layers
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [expr { [$core yMin] / 1000.0 }]
  set top [expr { [$core yMax] / 1000.0 }]

  set band [expr { ($top - $bottom) / 6 }]
  set east {}
  for { set port 0 } { $port < 6 } { incr port } {
    set names [concat [ports_matching "^tx${port}_"] [ports_matching "^rx${port}_"]]
    set upper [expr { $top - $port * $band }]
    place_edge_pins $names east $pin_layers [expr { $upper - $band }] $upper
    lappend east {*}$names
  }

  # departure bands in this partition's coordinates
  set origin [exchange_bottom [expr { [[$block getDieArea] dy] / 1000.0 }]]
  set west {}
  set used {}
  set floor $bottom
  for { set k 0 } { $k < 4 } { incr k } {
    lassign [slice_departure_band $k] from to
    set from [expr { $from - $origin }]
    set to [expr { $to - $origin }]
    if { $from < $floor } {
      set to [expr { $to + $floor - $from }]
      set from $floor
    }
    set names [ports_matching "^dep${k}_"]
    place_edge_pins $names west {M6} $from $to
    lappend west {*}$names
    lappend used $from $to
    set floor $to
  }

  # the rest in the gaps, in order, each gap taking its share by length
  set rest [concat \
    [port_outputs 5] [port_outputs 4] [port_outputs 3] \
    [ports_matching {^clk$}] \
    [port_outputs 2] [port_outputs 1] [port_outputs 0] \
    [ports_matching {^(rst_n|scan_en|test_mode|scan_in|scan_out)}] \
    [ports_matching {^(node_|step|send_markers|markers_sent|marker_set)}]]
  set gaps {}
  set free 0.0
  set low $bottom
  foreach {from to} [concat $used $top $top] {
    if { $from - $low > 1.0 } {
      lappend gaps $low $from
      set free [expr { $free + $from - $low }]
    }
    set low $to
  }
  set start 0
  set length 0.0
  foreach {from to} $gaps {
    set length [expr { $length + $to - $from }]
    set end [expr { round([llength $rest] * $length / $free) }]
    place_edge_pins [lrange $rest $start [expr { $end - 1 }]] west {M6} $from $to
    set start $end
  }
  lappend west {*}$rest

  set placed [expr { [llength $east] + [llength $west] }]
  if { $placed != [llength [$block getBTerms]] } {
    error "pins left without a side: [expr { [llength [$block getBTerms]] - $placed }]"
  }
}

# The placer filled the channels between the queues with logic, and the
# global routes overflowed at the channels' mouths beside the queues' pin
# edges and at their west ends under the west pins (R14, R17: 131
# overflowing edges, 75 of them at x 40 to 50 um by the channel between
# queues 3 and 4). Soft blockages keep the global placer out of every
# channel, from the west edge of the core to the queues' pin edge, as in
# the slice; the detailed placer may still put repair buffers there.
proc place_blockages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set queues [lsort -command compare_bottom [insts_of fakeram7_64x256]]
  foreach lower [lrange $queues 0 end-1] upper [lrange $queues 1 end] {
    set y0 [[$lower getBBox] yMax]
    set y1 [[$upper getBBox] yMin]
    if { $y1 - $y0 < 1000 } {
      continue
    }
    set x1 [expr { max([[$lower getBBox] xMax], [[$upper getBBox] xMax]) }]
    set blockage [odb::dbBlockage_create $block [$core xMin] $y0 $x1 $y1]
    $blockage setSoft
  }
}

proc compare_bottom { a b } {
  return [expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] }]
}

# scan chains by clock port, one for each scan_in port
proc scan_chain_ports {} {
  set chains {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      lappend chains $index
    }
  }
  return [list clk [lsort -integer $chains]]
}
