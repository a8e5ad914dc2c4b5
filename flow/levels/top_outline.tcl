# Top outline from the slice column, shared by the exchange and the top

# The four slices stand in a column on the west edge with 8.64 um between
# them, and the outline is 1.6 times as tall as wide. Partitions keep
# 4.32 um from the die edge for the top's pin wires. Slice offsets are
# whole multiples of 4.32 um in y (rows, M2 and M4 tracks), the exchange's
# of 8.64 um (M6 tracks too), and all of 0.432 um in x, which keeps every
# copy on the top's rows and routing tracks.
set top_edge 4.32
set slice_gap 8.64

proc top_outline {} {
  global top_edge slice_gap outline
  source build/amu_slice/outline.tcl
  lassign $outline(amu_slice) slice_width slice_height
  set slice_pitch [expr { $slice_height + $slice_gap }]
  set height [expr { 2 * $top_edge + 3 * $slice_pitch + $slice_height }]
  set height [expr { ceil($height / 0.27) * 0.27 }]
  set width [expr { ceil($height / 1.6 / 0.432) * 0.432 }]
  set keepout [expr { ceil($width / 5 / 0.432) * 0.432 }]
  return [dict create width $width height $height keepout $keepout \
    slice_width $slice_width slice_height $slice_height slice_pitch $slice_pitch]
}

# The exchange stands on the east edge below the north margin, its bottom
# on the 8.64 um grid.
proc exchange_bottom { exchange_height } {
  global top_edge
  set top [top_outline]
  return [expr { floor(([dict get $top height] - $top_edge - $exchange_height) / 8.64) * 8.64 }]
}

# Where slice K's departure pins stand on its east edge, in top
# coordinates. The slice places its east pins evenly from the bottom of
# its core, the departure bus (203 of its 562 east signal pins) first, so the bus
# takes the lowest 36% of the edge (1.2 to 34.5 um of 95.0 in the first
# full pass).
proc slice_departure_band { k } {
  global top_edge
  set top [top_outline]
  set bottom [expr { $top_edge + $k * [dict get $top slice_pitch] }]
  return [list [expr { $bottom + 0.012 * [dict get $top slice_height] }] \
    [expr { $bottom + 0.364 * [dict get $top slice_height] }]]
}
