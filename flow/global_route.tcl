# Global routing, then repair on the routed estimate
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
set ::clock_tree_built 1
set reports $level_dir/reports
file mkdir $reports

# layers
# M1 carries the rails and cell pins, and clocks stay on M4 and up, where
# the wires are wider.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# A route of every net. A level may leave up to grt_overflow_limit
# overflowing edges (default none) to the detailed router, which detours
# round a few full edges; the stage fails on more. The count is the sum of
# the overflows in the router's congestion report.
if { ![info exists grt_overflow_limit] } {
  set grt_overflow_limit 0
}
proc overflow_of { report } {
  set total 0
  if { [file exists $report] } {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if { [regexp {overflow:([0-9]+)} $line -> count] } {
        incr total $count
      } elseif { [string match "*overflow*" $line] } {
        close $file
        error "$report: unread line: $line"
      }
    }
    close $file
  }
  return $total
}
proc check_overflow { report } {
  global grt_overflow_limit
  set overflow [overflow_of $report]
  puts "global route overflow $overflow (limit $grt_overflow_limit)"
  if { $overflow > $grt_overflow_limit } {
    error "global route: $overflow overflows, over the limit of $grt_overflow_limit"
  }
}
proc route_all { report } {
  file delete $report
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose -allow_congestion
  check_overflow $report
}

pin_access
route_all $reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_stage global_route_before_repair

# Legalization and a new route after each repair: incremental by default,
# or a fresh route of every net where a level sets grt_reroute to fresh.
# The slice's incremental reroute after its hold repair (about 1,800 new
# buffers) ran for over 45 minutes without finishing, where a fresh route of
# the whole partition takes under two minutes.
if { ![info exists grt_reroute] } {
  set grt_reroute incremental
}
proc reroute { report } {
  global grt_reroute
  if { $grt_reroute == "fresh" } {
    detailed_placement
    route_all $report
  } elseif { $grt_reroute == "incremental" } {
    file delete $report
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report -allow_congestion
    check_overflow $report
  } else {
    error "grt_reroute must be fresh or incremental, not $grt_reroute"
  }
}

# electrical repair
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 160
reroute $reports/congestion_repair_design.rpt

# timing repair, as after the tree
estimate_parasitics -global_routing
repair_setup_and_hold
reroute $reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage global_route

write_db $::env(OUTPUT)
