# Revision B: the top's route of the moved channel 3 nets, every other wire kept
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

# The global router gives new guides only to nets without wires, and keeps
# every other net's.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental
foreach net $moved {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco_b.rpt

route_detailed $reports/eco_b_route_drc.rpt
count_router_violations $reports/eco_b_route_drc.rpt

write_db $::env(OUTPUT)
