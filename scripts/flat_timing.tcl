# Flat timing and flat clock tree of amu, every partition read as its own netlist
#   CORNER=SS sta -no_init -exit -threads 4 scripts/flat_timing.tcl
#   MODE=shift CORNER=SS sta -no_init -exit -threads 4 scripts/flat_timing.tcl
# Prints FLAT TIMING and, in functional mode, FLAT CLOCK verdicts for the corner and exits 1
# on a failure, or when the session can't be set up.

# Corners that time setup and hold, by mode
set setup_corners {func {SS} shift {SS FF}}
set hold_corners {func {SS FF} shift {SS FF}}
set insertion_limit 590.0
set skew_limit 100.0
set levels {amu amu_slice amu_exchange}

set failures 0
set mode func
proc fail_setup { message } {
  global mode
  puts "FAIL setup: $message"
  if { $mode eq "func" } {
    puts "FLAT TIMING FAIL"
    puts "FLAT CLOCK FAIL"
  } else {
    puts "FLAT TIMING FAIL in $mode mode"
  }
  exit 1
}

proc check { name ok detail } {
  global failures
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# inputs
# INPUTS=routed takes what each level's sign-off run wrote. INPUTS=placed takes the
# netlists and placement estimates that scripts/flat_inputs.tcl wrote, for work
# before routing. NETLIST_<level> and SPEF_<level> override single files.
if { [info exists ::env(MODE)] } {
  set mode $::env(MODE)
}
if { $mode ni {func shift} } {
  set given $mode
  set mode func
  fail_setup "MODE must be func or shift, not $given"
}
if { ![info exists ::env(CORNER)] || $::env(CORNER) ni {SS TT FF} } {
  fail_setup "CORNER must be SS, TT or FF"
}
set corner $::env(CORNER)
set setup_corners [dict get $setup_corners $mode]
set hold_corners [dict get $hold_corners $mode]
if { $mode eq "shift" && $corner ni [concat $setup_corners $hold_corners] } {
  fail_setup "shift mode is timed at [join $hold_corners { and }], not $corner"
}
set run [expr { $mode eq "func" ? "flat_$corner" : "flat_shift_$corner" }]
set inputs routed
if { [info exists ::env(INPUTS)] } {
  set inputs $::env(INPUTS)
}
if { $inputs ni {routed placed} } {
  fail_setup "INPUTS must be routed or placed, not $inputs"
}
if { [info exists ::env(PLATFORM_DIR)] } {
  set platform $::env(PLATFORM_DIR)
} elseif { [info exists ::env(FLOW_HOME)] } {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  fail_setup "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set report_dir build/own-checks/flat
if { [info exists ::env(REPORT_DIR)] } {
  set report_dir $::env(REPORT_DIR)
}

foreach level $levels {
  if { $inputs eq "routed" } {
    set netlist($level) build/signoff/$level/layout/final.v
    set spef($level) build/signoff/$level/parasitics/$corner.spef
  } else {
    set netlist($level) build/own-checks/placed/$level.v
    set spef($level) build/own-checks/placed/$level.spef
  }
  if { [info exists ::env(NETLIST_$level)] } {
    set netlist($level) $::env(NETLIST_$level)
  }
  if { [info exists ::env(SPEF_$level)] } {
    set spef($level) $::env(SPEF_$level)
  }
  foreach file [list $netlist($level) $spef($level)] {
    if { ![file readable $file] } {
      fail_setup "$file does not exist"
    }
  }
}
if { $inputs eq "placed" } {
  puts "note: parasitics are estimated from placement"
}

# libraries, as the flow reads them
# The kit's FF and SS RVT libraries differ in a few XOR and half-adder arcs, and its
# SIMPLE libraries carry timing groups on output pins. Neither touches the cells used.
suppress_msg 1111 1212
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64}
foreach vt {LVT RVT SLVT} {
  set files [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]
  if { [llength $files] != 5 } {
    fail_setup "expected five $vt $corner libraries in $lib_dir, found [llength $files]"
  }
  foreach file $files {
    read_liberty $file
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# netlists
# A partition is linked as its netlist, never as its timing view, so a cell that
# no library defines stops the link instead of becoming a black box.
foreach level $levels {
  read_verilog $netlist($level)
}
if { [catch { link_design -no_black_boxes amu } message] || [catch { get_cells * } message] } {
  fail_setup "amu does not link: $message"
}
foreach level [lrange $levels 1 end] {
  set copies($level) [get_cells -quiet -filter "ref_name == $level" *]
  if { [llength $copies($level)] == 0 } {
    fail_setup "amu holds no instance of $level"
  }
  set names {}
  foreach copy $copies($level) {
    lappend names [get_full_name $copy]
  }
  puts "$level placed as [join $names {, }]"
}

# parasitics: the top's, then each partition's under each of its copies
foreach level $levels {
  set file $spef($level)
  set stream [open $file]
  set head [read $stream 4000]
  close $stream
  if { ![regexp {\*DESIGN\s+"([^"]*)"} $head -> design] || ![regexp {\*DIVIDER\s+(\S)} $head -> divider($file)] } {
    fail_setup "$file is no SPEF file"
  }
  if { $design ne $level } {
    fail_setup "$file holds the parasitics of $design, not of $level"
  }
}
proc read_parasitics { file args } {
  global divider
  sta::set_path_divider $divider($file)
  if { [catch { read_spef {*}$args $file } message] } {
    fail_setup "$file: $message"
  }
  sta::set_path_divider /
}
read_parasitics $spef(amu)
foreach level [lrange $levels 1 end] {
  foreach copy $copies($level) {
    read_parasitics $spef($level) -path [get_full_name $copy]
  }
}

# A driver without parasitics would be timed as an ideal wire. Only drivers that
# reach no cell may lack them (the low address bits of the register port, for one).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail_setup "can't read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  if { [get_ports -quiet $name] ne "" } {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } elseif { [get_pins -quiet $name] ne "" } {
    set loads [expr { [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]]]] - 1 }]
  } else {
    set loads 1
  }
  if { $loads > 0 } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 || $partial > 0 } {
  fail_setup "[llength $missing] drivers with loads have no parasitics ([join [lrange $missing 0 2] {, }]), $partial have them in part"
}
puts "parasitics on every driver with a load, and on none of the $unannotated drivers that reach nothing"

# constraints
# The top's SDC of the mode is read as sign-off reads it, after the parasitics, with
# the tree taken as built: scan held off in functional mode, and scan_en, test_mode
# and both resets held at 1 in shift mode. It works on the flat netlist as it is,
# since its clocks, budgets and case values are all on top ports, and port budgets then
# count from the mean arrival over every register of the design. The partitions' SDCs
# are not read, because their budgets and clock drivers stand in for what is now real
# logic. Only their SRAM derate is needed: those SRAMs have a typical view only, and
# the top's SDC gives the doubled derate to its own register files alone.
# A constraint that matches nothing stops the run, as it stops a flow stage, since the
# paths it should have timed would be missing from the verdict without a trace.
# SDC names another file in the mode's place, for the script's own cases.
set sdc constraints/amu_$mode.sdc
if { [info exists ::env(SDC)] } {
  set sdc $::env(SDC)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so the shift SDC's
# case value on test_mode would leave every gated register unclocked, its scan paths
# untimed and the budgets' mean arrival taken over the others. test_mode drives the gates'
# SE pins alone (checked below), so in shift mode its case value is kept out while the SDC
# is read, each gate passes the clock as an open gate does, and test_mode's paths are cut.
set test_mode_case ""
if { $mode eq "shift" } {
  rename set_case_analysis set_case_analysis_of_sdc
  proc set_case_analysis { value objects } {
    set kept {}
    foreach object $objects {
      if { [get_full_name $object] eq "test_mode" } {
        set ::test_mode_case $value
      } else {
        lappend kept $object
      }
    }
    if { [llength $kept] > 0 } {
      set_case_analysis_of_sdc $value $kept
    }
  }
}
sta::redirect_string_begin
set sdc_error [catch { source $sdc } message]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if { $mode eq "shift" } {
  rename set_case_analysis {}
  rename set_case_analysis_of_sdc set_case_analysis
}
if { $sdc_error } {
  fail_setup "$sdc: $message"
}
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|no valid objects}]
if { [llength $unmatched] > 0 } {
  fail_setup "$sdc: [llength $unmatched] constraints match nothing ([lindex $unmatched 0])"
}
if { [llength [all_clocks]] == 0 } {
  fail_setup "$sdc defines no clock"
}
if { $mode eq "shift" } {
  if { $test_mode_case ne "1" } {
    fail_setup "$sdc does not hold test_mode at 1"
  }
  set_false_path -from [get_ports test_mode]
}
set partition_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
if { [llength $partition_srams] != 3 } {
  fail_setup "the partitions' SRAM libraries are not loaded"
}
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

file mkdir $report_dir
set report [open $report_dir/$run.rpt w]
puts $report "Flat timing of amu in $mode mode at $corner (generated by scripts/flat_timing.tcl)"
foreach level $levels {
  puts $report "  $level: $netlist($level), $spef($level)"
}
puts $report "  constraints: $sdc"
if { $inputs eq "placed" } {
  puts $report "  Parasitics are estimated from placement."
}
close $report

# The mode's scan enable must reach every scan flop in every copy, through the top's
# buffers: 0 in functional mode, 1 in shift mode. test_mode must reach the SE pin of every
# clock gate and nothing else, held at 0 in functional mode.
set enable [expr { $mode eq "shift" ? 1 : 0 }]
set flops 0
set gates {}
set other {}
foreach pin [get_pins -hierarchical -quiet */SE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match ICG* $cell] } {
    lappend gates [get_full_name $pin]
  } elseif { [string match SDFH* $cell] } {
    incr flops
    if { [sta::pin_sim_logic_value $pin] ne $enable } {
      lappend other "[get_full_name $pin] ([sta::pin_sim_logic_value $pin])"
    }
  }
}
check scan_enable [expr { $flops > 0 && [llength $other] == 0 }] \
  "$flops scan flop enables, [llength $other] not at $enable [join [lrange $other 0 2] {, }]"
set reached {}
foreach pin [get_fanout -from [get_ports test_mode] -endpoints_only -flat] {
  lappend reached [get_full_name $pin]
}
set missed {}
foreach pin $gates {
  if { $mode eq "func" && [sta::pin_sim_logic_value [get_pins $pin]] ne "0" } {
    lappend missed "$pin ([sta::pin_sim_logic_value [get_pins $pin]])"
  } elseif { $mode eq "shift" && $pin ni $reached } {
    lappend missed $pin
  }
}
set strays {}
foreach pin $reached {
  if { $pin ni $gates } {
    lappend strays $pin
  }
}
if { $mode eq "func" } {
  set reach "[llength $missed] with SE not at 0"
} else {
  set reach "[llength $missed] out of test_mode's reach"
}
check test_mode [expr { [llength $gates] > 0 && [llength $missed] == 0 && [llength $strays] == 0 }] \
  "[llength $gates] clock gates, $reach [join [lrange $missed 0 2] {, }], [llength $strays] other loads of test_mode [join [lrange $strays 0 2] {, }]"

# Every endpoint must be timed, or its slack is missing from the worst figure. In shift
# mode the clock gates' SE pins are left out, since test_mode's paths are cut.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set problems [string trim [sta::redirect_string_end]]
set loose {}
set untimed_gates 0
foreach line [lrange [split $problems "\n"] 1 end] {
  set name [string trim $line]
  if { $mode eq "shift" && $name in $gates } {
    incr untimed_gates
  } elseif { $name ne "" } {
    lappend loose $name
  }
}
if { $problems eq "" } {
  check constrained 1 "every endpoint is timed"
} elseif { [llength $loose] == 0 && $untimed_gates > 0 && [regexp {There are (\d+) unconstrained endpoints} $problems -> count] && $count == $untimed_gates } {
  check constrained 1 "every endpoint is timed but the $untimed_gates clock gates' SE pins"
} else {
  check constrained 0 "[lindex [split $problems "\n"] 0] [join [lrange $loose 0 2] {, }]"
}

# A fault above spoils both verdicts.
set session_failures $failures

# slack
proc slack_check { side name } {
  global corner report_dir run mode
  set ps [expr { [sta::unit_scale time] * 1e12 }]
  set slack [worst_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set total [total_negative_slack -$side]
  if { ![string is double -strict $slack] || abs($slack) > 1e29 } {
    check $name/$corner 0 "no timed path"
    return
  }
  # In shift mode the functional D inputs keep the kit's unconditional checks, so the
  # misses are split by the pin that they end on.
  set split ""
  if { $mode eq "shift" && $count > 0 } {
    set scan 0
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count [expr { $count + 1 }] -endpoint_path_count 1] {
      if { [get_property [get_property $end endpoint] lib_pin_name] eq "SI" } {
        incr scan
      }
    }
    set split ", $scan of them on scan inputs"
  }
  check $name/$corner [expr { $slack >= 0 }] \
    [format "worst %.1f ps, total %.1f ps, %d endpoints failing%s" [expr { $slack * $ps }] [expr { $total * $ps }] $count $split]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report_dir/$run.rpt
}
set prefix [expr { $mode eq "func" ? "" : "$mode/" }]
set sides {}
if { $corner in $setup_corners } {
  lappend sides max setup
}
if { $corner in $hold_corners } {
  lappend sides min hold
}
foreach {side name} $sides {
  slack_check $side $prefix$name
}

# Shift paths across the partition boundary: from the top's scan inputs through its buffers
# into each copy's first scan flop, and from each copy's last one out to the top's scan
# outputs. The partitions' slow views hide these, with their scan arcs disabled, so each
# crossing pin must be on a timed path, and the worst crossing is reported on its own.
if { $mode eq "shift" } {
  set crossings {}
  foreach level [lrange $levels 1 end] {
    foreach copy $copies($level) {
      lappend crossings {*}[get_pins -quiet "[get_full_name $copy]/scan_in*"]
      lappend crossings {*}[get_pins -quiet "[get_full_name $copy]/scan_out*"]
    }
  }
  foreach {side name} $sides {
    set untimed {}
    set worst ""
    foreach pin $crossings {
      set ends [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
      if { [llength $ends] == 0 } {
        lappend untimed [get_full_name $pin]
      }
      foreach end $ends {
        set slack [get_property $end slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $end startpoint]] \
            [get_full_name $pin] [get_full_name [get_property $end endpoint]]]
        }
      }
    }
    if { $worst eq "" } {
      check ${prefix}crossing/$name/$corner 0 "none of [llength $crossings] partition scan pins is on a timed path"
      continue
    }
    lassign $worst slack from through to
    check ${prefix}crossing/$name/$corner [expr { $slack >= 0 && [llength $untimed] == 0 && [llength $crossings] > 0 }] \
      [format "worst %.1f ps from %s through %s to %s, over %d partition scan pins, %d without a timed path %s" \
        $slack $from $through $to [llength $crossings] [llength $untimed] [join [lrange $untimed 0 2] {, }]]
  }
}

set timing_failures $failures
if { $mode eq "func" } {
  if { [llength $sides] > 0 } {
    puts "FLAT TIMING [expr { $timing_failures ? "FAIL" : "PASS" }] at $corner"
  }
  set failures $session_failures
} else {
  puts "FLAT TIMING [expr { $timing_failures ? "FAIL" : "PASS" }] at $corner in $mode mode"
  puts "report: $report_dir/$run.rpt"
  exit [expr { $timing_failures > 0 }]
}

# Clock tree, flat: clk_core from its port to the clock pin of every register and
# SRAM in the top and in every partition copy. Insertion is the latest arrival, with
# the late derate. Skew is the spread of those late arrivals over all sinks, not only
# over the launch and capture pairs that have a path today, because the port and
# partition budgets assume any two registers and the tree is frozen for the ECO.
# The on-chip variation between two sinks is already in the slack above, so it is
# not counted again here.
proc latency { pin clock_name } {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "Reg Clk to Q" } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if { $active eq "" } {
    return ""
  }
  set clock [sta::find_clock $clock_name]
  set found ""
  set paths [$vertex path_iterator $active max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] || $name ne $clock_name } {
      continue
    }
    set time [expr { [$path arrival] - [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
    if { $found eq "" || $time > $found } {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc group_of { name } {
  global copies
  foreach level [array names copies] {
    foreach copy $copies($level) {
      set prefix "[get_full_name $copy]/"
      if { [string equal -length [string length $prefix] $prefix $name] } {
        return [get_full_name $copy]
      }
    }
  }
  return amu
}

set sinks 0
set sram_sinks 0
set unclocked {}
array set earliest {}
array set latest {}
# A register that no clock reaches fails the constrained check above.
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  set time [latency $pin clk_core]
  if { $time eq "" } {
    lappend unclocked $name
    continue
  }
  set time [expr { $time * 1e12 }]
  incr sinks
  if { [[[$pin instance] cell] name] in $macro_masters } {
    incr sram_sinks
  }
  set group [group_of $name]
  if { ![info exists earliest($group)] || $time < [lindex $earliest($group) 0] } {
    set earliest($group) [list $time $name]
  }
  if { ![info exists latest($group)] || $time > [lindex $latest($group) 0] } {
    set latest($group) [list $time $name]
  }
}
check clock/sinks [expr { $sinks > 0 && [llength $unclocked] == 0 }] \
  "$sinks clk_core sinks with a propagated arrival ($sram_sinks SRAMs), [llength $unclocked] without [join [lrange $unclocked 0 4] {, }]"
if { $sinks > 0 } {
  set report [open $report_dir/$run.rpt a]
  puts $report "\nclk_core late arrival at the clock pins, by instance (ps)"
  set low ""
  set high ""
  foreach group [lsort -dictionary [array names latest]] {
    lassign $earliest($group) first first_pin
    lassign $latest($group) last last_pin
    puts $report [format "  %-20s %7.1f to %7.1f  (%s, %s)" $group $first $last $first_pin $last_pin]
    if { $low eq "" || $first < [lindex $low 0] } {
      set low $earliest($group)
    }
    if { $high eq "" || $last > [lindex $high 0] } {
      set high $latest($group)
    }
  }
  puts $report "\nThe timer's own skew between launch and capture registers, for comparison"
  close $report
  report_clock_skew -setup -digits 1 >> $report_dir/$run.rpt
  report_clock_skew -hold -digits 1 >> $report_dir/$run.rpt

  set insertion [lindex $high 0]
  set skew [expr { [lindex $high 0] - [lindex $low 0] }]
  check clock/insertion/$corner [expr { $insertion <= $insertion_limit }] \
    [format "%.1f ps at %s (limit %.0f)" $insertion [lindex $high 1] $insertion_limit]
  check clock/skew/$corner [expr { $skew <= $skew_limit }] \
    [format "%.1f ps, from %s to %s (limit %.0f)" $skew [lindex $low 1] [lindex $high 1] $skew_limit]
}
puts "FLAT CLOCK [expr { $failures ? "FAIL" : "PASS" }] at $corner"
puts "report: $report_dir/$run.rpt"
exit [expr { $failures > 0 || $timing_failures > 0 }]
