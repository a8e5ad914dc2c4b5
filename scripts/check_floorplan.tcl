# Floorplan and scan targets on a placed or final database and the flow's level settings
#   LEVEL=amu_slice DATABASE=build/amu_slice/final.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Prints one line per item and exits 1 on any failure, or when the check can't run.

set utilization_tolerance 3.0
set aspect_tolerance 0.02
set chain_limit 1000
set strip 1.0

# Targets by level: utilization in percent, top routing layer, top supply layer, scan chains of
# the level's own logic, and the edge that each group of pins must sit on (the first group that
# matches a port wins, and ports no group names go on the remaining edge, given as "rest").
# Revision B moves slot channel 3's pins to the north edge, and the other channels stay west.
set targets {
  amu_slice {
    utilization 54 top_layer M5 supply_layer M5 chains 6
    sides {west {^sc_} rest east}
  }
  amu_exchange {
    utilization 52 top_layer M6 supply_layer M6 chains 14
    sides {east {^(tx|rx)[0-9]} rest west}
  }
  amu {
    utilization {} top_layer M7 supply_layer M7 chains 7
    sides {east {^(tx|rx)[0-9]} west {^sc[0-9]} south {^(reg_|clk_|rst_|step_|scan_en|scan_in|scan_out|test_mode)}}
  }
  amu_b {
    utilization {} top_layer M7 supply_layer M7 chains 7
    sides {north {^sc3_} east {^(tx|rx)[0-9]} west {^sc[0-9]} south {^(reg_|clk_|rst_|step_|scan_en|scan_in|scan_out|test_mode)}}
  }
}
set top_levels {amu amu_b}

set failures 0
proc report { name ok detail } {
  global failures
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns { value } {
  return [expr { $value / 1000.0 }]
}

# inputs
foreach name {LEVEL DATABASE} {
  if { ![info exists ::env($name)] } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
if { ![dict exists $targets $level] } {
  puts "FAIL setup: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
set settings_file flow/levels/$level.tcl
set signoff_file signoff/$level.toml
foreach file [list $::env(DATABASE) $settings_file $signoff_file] {
  if { ![file exists $file] } {
    puts "FAIL setup: $file does not exist"
    exit 1
  }
}

# The routing limits of the level, from the limits file that its sign-off setup includes
set stream [open $signoff_file]
set found [regexp {"(signoff/[^"]*\.limits\.toml)"} [read $stream] -> limits_file]
close $stream
if { !$found || ![file exists $limits_file] } {
  puts "FAIL setup: $signoff_file includes no limits file"
  exit 1
}
set limits {}
set section ""
set stream [open $limits_file]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*\[+([^\]]+)\]+} $line -> section] } {
    continue
  }
  if { $section eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value] } {
    dict set limits $key $value
  }
}
close $stream

# The level file sets the flow's settings and defines its procedures.
if { ![info exists ::env(FLOW_DIR)] } {
  set ::env(FLOW_DIR) flow
}
namespace eval settings [list source $settings_file]

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [expr { $level in $top_levels ? "amu" : $level }]
if { $block == "NULL" || [$block getName] ne $design } {
  puts "FAIL setup: $::env(DATABASE) does not hold $design"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Flow settings against the targets
set wanted [dict get $target utilization]
if { $wanted != {} } {
  set given [expr { 100.0 * $settings::utilization }]
  report settings/utilization [expr { abs($given - $wanted) < 0.01 }] \
    [format "the flow sizes the core at %.1f%% (target %g%%)" $given $wanted]
}
set top_layer [dict get $target top_layer]
report settings/top_layer [expr { $settings::top_layer eq $top_layer }] \
  "the flow routes up to $settings::top_layer (target $top_layer)"
set supply_layer [dict get $target supply_layer]
set strap_layer [lindex $settings::strap_layers end]
report settings/supply_layer [expr { [[$tech findLayer $strap_layer] getRoutingLevel] <= [[$tech findLayer $supply_layer] getRoutingLevel] }] \
  "the flow's straps reach $strap_layer (target $supply_layer)"
set given_layers {}
set agrees 1
foreach {key wanted_layer} [list top_layer $top_layer top_supply_layer $supply_layer] {
  if { [dict exists $limits $key] } {
    lappend given_layers "$key [dict get $limits $key]"
    set agrees [expr { $agrees && [dict get $limits $key] eq $wanted_layer }]
  } else {
    lappend given_layers "no $key"
  }
}
report settings/limits [expr { $agrees && [dict exists $limits top_layer] }] \
  "$limits_file gives [join $given_layers {, }] (targets $top_layer, supply $supply_layer)"
set chain_count 0
dict for {clock chains} [settings::scan_chain_ports] {
  incr chain_count [llength $chains]
}
report settings/chains [expr { $chain_count == [dict get $target chains] }] \
  "the flow stitches $chain_count chains (target [dict get $target chains])"

# Utilization: standard cells, taps and macros over the core, as the floorplan sized it. Fillers and
# decaps are left out, and the buffers that the clock tree and timing repair added later are shown
# beside it and not held to the target.
if { $wanted != {} } {
  set area 0.0
  set repair_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_SPACER" } {
      continue
    }
    set cell_area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$inst getSourceType] == "TIMING" } {
      set repair_area [expr { $repair_area + $cell_area }]
    } else {
      set area [expr { $area + $cell_area }]
    }
  }
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
  set measured [expr { 100.0 * $area / $core_area }]
  set with_repair [expr { 100.0 * ($area + $repair_area) / $core_area }]
  report utilization [expr { abs($measured - $wanted) <= $utilization_tolerance }] \
    [format "%.1f%% of %.0f um2 (target %g%%, within %g points), %.1f%% with the tree and repair buffers" \
      $measured $core_area $wanted $utilization_tolerance $with_repair]
}

# Outline of the top: 1.6 times as tall as wide
if { $level in $top_levels } {
  set ratio [expr { double([$die dy]) / [$die dx] }]
  report outline [expr { abs($ratio / 1.6 - 1) <= $aspect_tolerance }] \
    [format "%.1f x %.1f um, height %.3f times the width (target 1.6)" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# Keep-out of the top: a square of a fifth of the width at the south-east corner, on all layers
if { $level in $top_levels } {
  set side [expr { [$die dx] / 5 }]
  set keep_x [expr { [$die xMax] - $side }]
  set keep_y [expr { [$die yMin] + $side }]
  proc covers { box x0 y0 x1 y1 } {
    return [expr { [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 }]
  }
  set corner_x0 [expr { max($keep_x, [$core xMin]) }]
  set corner_y1 [expr { min($keep_y, [$core yMax]) }]
  set blocked 0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [covers [$blockage getBBox] $corner_x0 [$core yMin] [$core xMax] $corner_y1] } {
      set blocked 1
    }
  }
  report keepout/placement $blocked [format "hard placement blockage over the %.1f um square" [microns $side]]
  set open_layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" || ![regexp {^M[0-9]+$} [$layer getName]] } {
      continue
    }
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [$box getTechLayer] == $layer && [covers $box $keep_x [$die yMin] [$die xMax] $keep_y] } {
        set found 1
      }
    }
    if { !$found } {
      lappend open_layers [$layer getName]
    }
  }
  report keepout/routing [expr { [llength $open_layers] == 0 }] \
    [expr { [llength $open_layers] ? "no obstruction on [join $open_layers {, }]" : "obstructions on every routing layer" }]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $keep_x && [$box yMin] < $keep_y } {
      lappend inside [$inst getName]
    }
  }
  report keepout/cells [expr { [llength $inside] == 0 }] \
    "[llength $inside] instances inside the keep-out [join [lrange $inside 0 4] {, }]"
}

# Pins on their sides, and on no layer above the level's top
proc side_of { box } {
  global die
  set distances [list \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }] \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  set nearest ""
  foreach {side distance} $distances {
    if { $nearest eq "" || $distance < $nearest } {
      set best $side
      set nearest $distance
    }
  }
  return $best
}

set sides [dict get $target sides]
set misplaced {}
set unplaced {}
set high {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted_side ""
  dict for {side pattern} $sides {
    if { $side ne "rest" && [regexp $pattern $name] } {
      set wanted_side $side
      break
    }
  }
  if { $wanted_side eq "" && [dict exists $sides rest] } {
    set wanted_side [dict get $sides rest]
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high $name
      }
      if { $wanted_side ne "" && [side_of $box] ne $wanted_side } {
        lappend misplaced "$name ([side_of $box], not $wanted_side)"
      }
    }
  }
}
report pins/placed [expr { [llength $unplaced] == 0 }] "[llength $unplaced] ports without a pin [join [lrange $unplaced 0 4] {, }]"
report pins/sides [expr { [llength $misplaced] == 0 }] "[llength $misplaced] pins on the wrong edge [join [lrange $misplaced 0 4] {, }]"
report pins/layers [expr { [llength $high] == 0 }] "[llength $high] pins above $top_layer [join [lrange $high 0 4] {, }]"

# Wires: signal nets at or below the level's top layer, since the level above routes over it, and
# supply nets at or below the supply layer. Nothing may enter the top's keep-out.
proc layer_of { shape } {
  if { ![$shape isVia] } {
    return [$shape getTechLayer]
  }
  set via [$shape getTechVia]
  if { $via == "NULL" } {
    set via [$shape getBlockVia]
  }
  return [$via getTopLayer]
}

proc enters_keepout { x0 y0 x1 y1 } {
  global keep_x keep_y
  return [expr { max($x0, $x1) > $keep_x && min($y0, $y1) < $keep_y }]
}

set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set keepout [expr { $level in $top_levels }]
set decoder [odb::dbWireDecoder]
set supply_shapes 0
set signal_nets 0
set routed_nets 0
set high_signal {}
set high_supply {}
set inside {}
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set limit [expr { $supply ? $supply_level : $top_level }]
  set layers {}
  set entered 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend layers [layer_of $box]
      incr supply_shapes $supply
      if { $keepout && [enters_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
        set entered 1
      }
    }
  }
  if { $supply } {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [$box getTechLayer]
        }
      }
    }
  } else {
    incr signal_nets
  }

  # Routed wire: paths, vias and patches, with each path's segments between its points
  set wire [$net getWire]
  if { $wire != "NULL" } {
    incr routed_nets
    $decoder begin $wire
    set previous ""
    while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set previous ""
      } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
        lappend layers [$decoder getLayer]
        set point [lrange [$decoder getPoint] 0 1]
        if { $previous eq "" } {
          set previous $point
        }
        if { $keepout && [enters_keepout {*}$previous {*}$point] } {
          set entered 1
        }
        set previous $point
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        lappend layers [[$decoder getTechVia] getTopLayer]
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        lappend layers [[$decoder getVia] getTopLayer]
      } elseif { $op == $odb::dbWireDecoder_RECT } {
        # A patch is given by offsets from the last point, which the Tcl interface can't
        # return, and is well under a micron, so its layer is all that is taken.
        lappend layers [$decoder getLayer]
      }
    }
  }

  set above {}
  foreach layer [lsort -unique $layers] {
    if { $layer != "NULL" && [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $limit } {
      lappend above [$layer getName]
    }
  }
  if { [llength $above] > 0 } {
    if { $supply } {
      lappend high_supply "[$net getName] ([join [lsort $above] {, }])"
    } else {
      lappend high_signal "[$net getName] ([join [lsort $above] {, }])"
    }
  }
  if { $entered } {
    lappend inside [$net getName]
  }
}
report supply/layers [expr { $supply_shapes > 0 && [llength $high_supply] == 0 }] \
  "$supply_shapes supply wire shapes, [llength $high_supply] supply nets with wires or pins above $supply_layer [join $high_supply {, }]"
if { $routed_nets == 0 } {
  set routing "no signal net is routed yet"
} else {
  set routing "$routed_nets of $signal_nets signal nets routed"
}
report wires/layers [expr { [llength $high_signal] == 0 }] \
  "$routing, [llength $high_signal] with wires above $top_layer [join [lrange $high_signal 0 4] {, }]"
if { $keepout } {
  report keepout/wires [expr { [llength $inside] == 0 }] \
    "[llength $inside] nets with wires inside the keep-out [join [lrange $inside 0 4] {, }]"
}

# Macros: a partition's hardened copies are R0 at the top, and every memory's pin edge faces
# open core, never the die edge or another macro within the strip below.
set wrong {}
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if { $master in {amu_slice amu_exchange} } {
    if { [$inst getOrient] ne "R0" } {
      lappend wrong "[$inst getName] ([$inst getOrient])"
    }
    continue
  }
  set box [$inst getBBox]
  set pins_x0 ""
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin_box [$iterm getBBox]
    if { $pins_x0 eq "" } {
      lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] pins_x0 pins_y0 pins_x1 pins_y1
    }
    set pins_x0 [expr { min($pins_x0, [$pin_box xMin]) }]
    set pins_y0 [expr { min($pins_y0, [$pin_box yMin]) }]
    set pins_x1 [expr { max($pins_x1, [$pin_box xMax]) }]
    set pins_y1 [expr { max($pins_y1, [$pin_box yMax]) }]
  }
  if { $pins_x0 eq "" } {
    lappend blocked "[$inst getName] (no signal pins)"
    continue
  }
  set edges [list \
    west [expr { $pins_x0 - [$box xMin] }] east [expr { [$box xMax] - $pins_x1 }] \
    south [expr { $pins_y0 - [$box yMin] }] north [expr { [$box yMax] - $pins_y1 }]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
  set width [expr { int($strip * 1000) }]
  switch $edge {
    west { set probe [list [expr { [$box xMin] - $width }] [$box yMin] [$box xMin] [$box yMax]] }
    east { set probe [list [$box xMax] [$box yMin] [expr { [$box xMax] + $width }] [$box yMax]] }
    south { set probe [list [$box xMin] [expr { [$box yMin] - $width }] [$box xMax] [$box yMin]] }
    north { set probe [list [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $width }]] }
  }
  lassign $probe x0 y0 x1 y1
  set facing ""
  if { $x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax] } {
    set facing "the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0 } {
      set facing [$other getName]
    }
  }
  if { $facing ne "" } {
    lappend blocked "[$inst getName] ([$inst getOrient], pins $edge, facing $facing)"
  }
}
report macros/partitions [expr { [llength $wrong] == 0 }] "[llength $wrong] partition copies not in R0 [join [lrange $wrong 0 3] {, }]"
report macros/pin_edges [expr { [llength $blocked] == 0 }] \
  "[llength $macros] macros, [llength $blocked] with pins that face no open core [join [lrange $blocked 0 3] {, }]"

# Scan chains: trace each from its scan_in port, through buffers, along QN to the next SI
proc loads_of { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend found $iterm
    }
  }
  return $found
}

# The next scan input or scan output behind a net, through buffers. Functional loads end the search,
# so exactly one find is a chain link and anything else is a break.
proc next_on_chain { net } {
  set found {}
  set nets [list $net]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set following {}
    foreach net $nets {
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [[$iterm getMTerm] getName] eq "SI" } {
          lappend found [list flop $inst]
        } elseif { [$master isBlock] && [string match scan_in* [[$iterm getMTerm] getName]] } {
          lappend found [list block $inst]
        } elseif { [regexp {^(BUF|HB)} [$master getName]] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend following $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          lappend found [list port [$bterm getName]]
        }
      }
    }
    set nets $following
  }
  if { [llength $found] != 1 } {
    return [list lost "[llength $found] ways on"]
  }
  return [lindex $found 0]
}

proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set source [$iterm getInst]
      }
    }
    if { $source eq "" } {
      return ""
    }
    set input [$source findITerm CLK]
    if { $input == "NULL" } {
      set input [$source findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set own_chains 0
set on_chains 0
set long {}
set broken {}
set mixed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_in* $name] } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    lappend broken "$name (no net)"
    continue
  }
  set length 0
  set roots {}
  set end ""
  set seen [dict create]
  while { 1 } {
    lassign [next_on_chain $net] kind thing
    if { $kind ne "flop" } {
      set end $kind
      break
    }
    if { [dict exists $seen [$thing getName]] } {
      set end loop
      break
    }
    dict set seen [$thing getName] 1
    incr length
    lappend roots [clock_root $thing]
    set net [[$thing findITerm QN] getNet]
    if { $net == "NULL" } {
      set end lost
      break
    }
  }
  if { $end eq "block" && $length == 0 } {
    continue
  }
  incr own_chains
  incr on_chains $length
  if { $end ne "port" } {
    lappend broken "$name (ends: $end after $length flops)"
  }
  if { $length >= $chain_limit } {
    lappend long "$name ($length)"
  }
  if { [llength [lsort -unique $roots]] > 1 } {
    lappend mixed "$name ([join [lsort -unique $roots] {, }])"
  }
}
report scan/chains [expr { $own_chains == [dict get $target chains] && [llength $broken] == 0 }] \
  "$own_chains chains traced (target [dict get $target chains]), [llength $broken] broken [join [lrange $broken 0 3] {, }]"
report scan/coverage [expr { $on_chains == $scan_flops && $scan_flops > 0 }] \
  "$on_chains of $scan_flops scan flops on a chain"
report scan/length [expr { [llength $long] == 0 }] "[llength $long] chains of $chain_limit flops or more [join [lrange $long 0 3] {, }]"
report scan/domains [expr { [llength $mixed] == 0 }] "[llength $mixed] chains that mix clocks [join [lrange $mixed 0 3] {, }]"

if { $failures > 0 } {
  puts "FLOORPLAN FAIL $level: $failures items failed"
  exit 1
}
puts "FLOORPLAN PASS $level"
