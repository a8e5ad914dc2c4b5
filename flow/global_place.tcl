# Global placement, timing-driven at the SS corner
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
read_timing_libraries ss
set_flow_dont_use
set_flow_rc
read_constraints

# Port buffers first, except where the level keeps a net as a bare wire,
# then trees by gain for the high-fanout nets (scan_en reaches every flop).
# Left to the placer's own repair, such a net becomes a chain of thirty
# buffers.
if { [info procs unbuffered_nets] != "" } {
  foreach net [unbuffered_nets] {
    $net setDoNotTouch 1
  }
}

# A reset gate drives its output pin with no buffer after it.
if { [info procs reset_gates] != "" } {
  set block [ord::get_db_block]
  foreach {port gate} [reset_gates] {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
  }
}
buffer_ports -inputs -outputs
repair_design -pre_placement -buffer_gain 4

global_placement -timing_driven {*}$place_options -density $place_density \
  -pad_left 1 -pad_right 1

if { [info procs place_reset_gates] != "" } {
  place_reset_gates
}

write_db $::env(OUTPUT)
