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
read_constraints
set reports $level_dir/reports
file mkdir $reports

# layers
# M1 carries the rails and cell pins, and clocks stay on M4 and up, where
# the wires are wider.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# a route of every net
proc route_all { report } {
  global_route -congestion_iterations 50 -congestion_report_file $report -verbose
}

pin_access
route_all $reports/congestion.rpt
estimate_parasitics -global_routing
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
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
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
