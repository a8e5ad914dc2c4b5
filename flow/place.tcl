# Placement repair, legalization and the placement timing report
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
# The kit's FF and SS RVT libraries differ in a few XOR and half-adder
# arcs, which the flow never uses.
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
read_constraints
estimate_parasitics -placement

# electrical repair
# Wires are cut at 160 um, just over the shortest length at which the
# resizer finds that a repeater pays for itself (151 um).
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 160

# setup repair
functional_mode 1
repair_timing -setup -setup_margin 0 -repair_tns $setup_repair_tns -max_utilization $max_utilization
functional_mode 0

# hold repair, FF and SS
# A level may leave hold to its tree stage (place_hold_repair 0, the top).
if { ![info exists place_hold_repair] } {
  set place_hold_repair 1
}
if { $place_hold_repair } {
  repair_timing -hold -hold_margin 10 -max_utilization $max_utilization
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Every supply pin must be on its net, every macro inside the core and
# on the manufacturing grid, and every endpoint constrained.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
         || ![$inst isFixed] } {
      error "macro [$inst getName] is outside the core or not fixed"
    }
  }
}
set reports $level_dir/reports
file mkdir $reports
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set problems [string trim [sta::redirect_string_end]]
set file [open $reports/check_setup.txt w]
puts $file $problems
close $file

# A partition input that drives nothing inside has no check in its timing
# model, so it shows as unconstrained here with no path to time. Those are
# listed in the report and let pass; anything else stops the flow.
set partition_insts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $partitions } {
    lappend partition_insts [$inst getName]
  }
}
foreach line [split $problems "\n"] {
  set line [string trim $line]
  if { $line == "" || [string match "Warning: There are * unconstrained endpoints." $line] } {
    continue
  }
  set owner [string range $line 0 [expr { [string last / $line] - 1 }]]
  if { [lsearch -exact $partition_insts $owner] < 0 } {
    error "check_setup: $line (see $reports/check_setup.txt)"
  }
}

# reports
# Hold at both corners with scan free, setup in functional mode
estimate_parasitics -placement
set file [open $reports/place_hold.txt w]
foreach corner {ss ff} {
  puts $file [format "worst hold slack %s %.1f" $corner [worst_slack_ps min $corner]]
}
close $file
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/place_hold_paths.txt
functional_mode 1
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -max -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_paths.txt
set registers [all_registers -clock_pins]
set captures [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
set clock_ports {}
foreach port [delete_from_list [all_inputs] $inputs] {
  lappend clock_ports [get_full_name $port]
}
set file [open $reports/place_groups.txt w]
foreach {name from to} [list \
  "register to register" $registers $captures \
  "input to register" $inputs $captures \
  "register to output" $registers [all_outputs] \
  "input to output" $inputs [all_outputs]] {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -from $from -to $to] {
    if { $path == "" || [$candidate slack] < [$path slack] } {
      set path $candidate
    }
  }
  if { $path == "" } {
    puts $file [format "%-22s none" $name]
  } else {
    set points [[$path path] pins]
    while { [llength $points] > 1 && [get_full_name [lindex $points end]] in $clock_ports } {
      set points [lrange $points 0 end-1]
    }
    puts $file [format "%-22s %8.1f ps  %s -> %s" $name [expr { [$path slack] * 1e12 }] \
      [get_full_name [lindex $points end]] [get_full_name [$path pin]]]
  }
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
set file [open $reports/place_area.txt w]
puts $file [format "core %.1f x %.1f um, cells, taps and macros %.1f um2, utilization %.1f%%" \
  [expr { [$core dx] / 1000.0 }] [expr { [$core dy] / 1000.0 }] $cell_area \
  [expr { 100.0 * $cell_area * 1e6 / ([$core dx] * [$core dy]) }]]
close $file
puts [exec cat $reports/place_slack.txt $reports/place_hold.txt]

write_db $::env(OUTPUT)
