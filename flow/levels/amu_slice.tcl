# amu_slice: four copies in a column on the top's west edge, all R0

set utilization 0.54
set top_layer M5
set pin_layers {M4}
set place_density 0.66
set place_options {-routability_driven}
set max_utilization 80
set setup_repair_tns 0
# a fresh global route after each repair (flow/global_route.tcl)
set grt_reroute fresh
set scan_chains 6
# The tree builder's own balance of the clock gates is kept. The slice's
# gate groups stand within its port-skew limit (W9), and the gate balance
# lowered the register mean against the departure outputs (C15: -35.8 ps
# after the tree, against C7's -2.7 ps) and skewed the shift paths between
# gate groups (E7: hold -9.6 ps at FF on scan inputs).
set balance_clock_gates 0

# The outline is frozen with the RTL at 123.984 x 95.04 um, the die that the
# utilization target gave the netlist then: the height a whole number of
# 4.32 um (rows and M4 tracks), so copies stacked 8.64 um apart stay on the
# top's grid, and the width a whole number of 0.432 um at a shape near that
# of the first cut (125 x 96 um). A later change of logic must fit it, so
# the exchange's and the top's floorplans stand. Cell area past a point over
# the target stops the floorplan.
proc derive_outline { cell_area macro_area } {
  global utilization
  set margin 1.08
  set die [list 123.984 95.040]
  lassign $die die_width die_height
  set core_area [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
  set used [expr { ($cell_area + $macro_area) / $core_area }]
  puts [format "slice outline: %.1f%% of the core at synthesis, against %.0f%%" [expr { 100 * $used }] [expr { 100 * $utilization }]]
  if { $used > $utilization + 0.01 } {
    error "the synthesized slice needs more than the frozen outline"
  }
  return [dict create die $die margin $margin]
}

# SRAMs along the north edge in two facing pairs: record words 0 and 1,
# then record word 2 and the mask SRAM. The left SRAM of each pair is
# mirrored, so both pin edges face one channel, and the scanner, allocator
# and FIFO below reach two SRAMs through it. The band south of the row
# stays free for the slot channel and the departure and arrival buses,
# which cross the slice west to east on M2 and M4.
proc place_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set records [insts_of fakeram_256x64]
  set masks [insts_of fakeram7_256x32]
  if { [llength $records] != 3 || [llength $masks] != 1 } {
    error "expected three fakeram_256x64 and one fakeram7_256x32"
  }
  set order [list {*}$records {*}$masks]
  # Each pin channel carries about 280 SRAM pins down to the logic. At
  # 10.8 um the router overflowed around both channels and their mouths
  # (3,025 overflows, run R1), so they are 17.28 um wide.
  set channel 17.28
  set pair_gap 4.32
  set row_width $pair_gap
  foreach inst $order {
    set row_width [expr { $row_width + [[$inst getMaster] getWidth] / 1000.0 }]
  }
  set row_width [expr { $row_width + 2 * $channel }]

  # Macro origins sit on the M4 pitch so that every SRAM pin meets a track.
  set core_top [expr { [$core yMax] / 1000.0 }]
  set y [expr { floor(($core_top - 42.0) / 0.048) * 0.048 }]
  set x [expr { [$core xMin] / 1000.0 + ([$core dx] / 1000.0 - $row_width) / 2 }]
  set x [expr { round($x / 0.054) * 0.054 }]
  foreach inst $order orientation {MY R0 MY R0} gap [list $channel $pair_gap $channel 0] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr { $x + [[$inst getMaster] getWidth] / 1000.0 + $gap }]
  }
}

# Slot channel on the west edge; the top column's signals on the east edge,
# with clock, reset and scan in the middle where the clock trunk passes.
proc place_level_pins {} {
  global pin_layers
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bottom [expr { [$core yMin] / 1000.0 }]
  set top [expr { [$core yMax] / 1000.0 }]

  place_edge_pins [concat [ports_matching {^sc_req_}] [ports_matching {^sc_rsp_}]] \
    west $pin_layers $bottom $top

  set east [concat \
    [ports_matching {^dep_(valid|port|dest|data|ready)}] \
    [ports_matching {^arr_(valid|data|credit)}] \
    [ports_matching {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)}] \
    [ports_matching {^(lrd_|cnt_|lst_)}] \
    [ports_matching {^(phase|scan_go|count_go|scatter_go|settle|halo)}] \
    [ports_matching {^(chan_idle|scan_done|dep_empty|fifo_empty|no_free_slot|count_ready|arr_written|err_)}]]
  place_edge_pins $east east $pin_layers $bottom $top

  set placed [expr { [llength [ports_matching {^sc_}]] + [llength $east] }]
  if { $placed != [llength [$block getBTerms]] } {
    error "pins left without a side: [expr { [llength [$block getBTerms]] - $placed }]"
  }
}

# Soft blockages over the pin channels keep the global placer from filling
# them with logic, so the SRAM pins keep their room. A partial blockage
# (a third of the sites) went to the detailed placer as a full one, and
# legalization failed (DPL-0036).
proc place_blockages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lsort -command compare_left [concat [insts_of fakeram_256x64] [insts_of fakeram7_256x32]]]
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set x0 [[$left getBBox] xMax]
    set x1 [[$right getBBox] xMin]
    if { $x1 - $x0 < 10000 } {
      continue
    }
    set y0 [expr { [[$left getBBox] yMin] - 4320 }]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 [$core yMax]]
    $blockage setSoft
  }
}

proc compare_left { a b } {
  return [expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }]
}

set strap_layers {M5}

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
