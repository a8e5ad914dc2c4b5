# Libraries, layers and checkpoints shared by the OpenROAD stages
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message PPL 70
suppress_message ODB 227

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
set partitions {amu_slice amu_exchange}

proc read_physical_libraries {} {
  global platform macro_masters partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  foreach block $partitions {
    if { [info exists ::env(VIEWS_[string toupper $block])] } {
      read_lef $::env(VIEWS_[string toupper $block]).lef
    }
  }
}

# The setup corner is the specification's SS (0.63 V, 100 C) and the hold
# corner FF. Macro Liberty is single-corner, so both corners share it.
proc read_timing_libraries { corners } {
  global lib_dir macro_masters partitions
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {ss SS tt TT ff FF} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $file
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $partitions {
      if { [info exists ::env(VIEWS_[string toupper $block])] } {
        read_liberty -corner $corner $::env(VIEWS_[string toupper $block])_$corner.lib
      }
    }
  }
}

# DFFHQx4 has no scan twin, and the platform bars the sub-unit drive
# strengths for pin access. Repairs take LVT only: left free, the resizer
# picks RVT for its smaller leakage and the paths lose a quarter of their
# speed. SLVT stays back for a later leakage and timing trade.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*/DFFHQx4_* */*x1p*_ASAP7* */*xp*_ASAP7* */*_R */*_SL}]
}

proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  # Clock nets keep the platform's estimate (51 ohm/um, from its correlation
  # with routed designs). Estimated on M5 (19 ohm/um), the slice's tree put
  # a gated register 7 ps after a free one, where its extracted routes put
  # it 80 ps after (406 against 326 ps at SS, the tree of R10); the
  # platform's estimate gives 29 ps, and the tree is balanced on it.
}

proc read_checkpoint { file } {
  read_db $file
}

proc read_constraints {} {
  read_sdc $::env(SDC)
}

proc insts_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc ports_matching { pattern } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Spreads ports evenly along one edge between two coordinates (um), taking
# the layers in turn. Vertical edges take horizontal layers and the reverse.
proc place_edge_pins { names edge layers from to } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set index 0
  foreach name $names {
    set along [expr { $from + ($index + 0.5) * $step }]
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    switch $edge {
      west  { set location [list [expr { [$die xMin] / 1000.0 }] $along] }
      east  { set location [list [expr { [$die xMax] / 1000.0 }] $along] }
      south { set location [list $along [expr { [$die yMin] / 1000.0 }]] }
      north { set location [list $along [expr { [$die yMax] / 1000.0 }]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
