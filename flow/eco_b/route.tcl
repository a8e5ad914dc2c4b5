# Revision B: the top's signal nets routed again for the moved channel 3 pins
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_check.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
set block [ord::get_db_block]
set reports $level_dir/reports
file mkdir $reports

# the nets of the moved pins, found by their ports
set moved {}
foreach bterm [$block getBTerms] {
  if { [string match sc3_* [$bterm getName]] } {
    lappend moved [$bterm getNet]
  }
}
if { [llength $moved] != 430 } {
  error "expected 430 channel 3 nets, found [llength $moved]"
}

# Every signal net is routed again from a fresh global route; the clock
# nets keep their wires, so the frozen tree keeps its timing. Kept guides
# do not serve here: the top's last route is a fresh one, and a detailed
# route along its guides with only these nets new stood at 6,052
# violations after nine iterations (B5), as the top's own round along kept
# guides did (E32).
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] == "CLOCK" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco_b.rpt \
  -verbose -allow_congestion

route_detailed $reports/eco_b_route_drc.rpt
count_router_violations $reports/eco_b_route_drc.rpt

write_db $::env(OUTPUT)
