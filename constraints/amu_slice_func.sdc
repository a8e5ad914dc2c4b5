# Lamballe-AMU slice partition, functional mode (ps, fF)

# Clock
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The record and mask SRAMs have a typical view only, so they carry twice the derate of the cells around them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Functional mode holds scan shift and the clock-gate test enable off. The flow reads this file without the case
# analysis, so that shift paths are timed and get their hold repair there too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set channel_in [get_ports {sc_req_valid sc_req_op* sc_req_addr* sc_req_data* sc_rsp_ready}]
set channel_out [get_ports {sc_req_ready sc_rsp_valid sc_rsp_data* sc_rsp_mask*}]
set boundary_in [get_ports {rst_n scan_in*
  phase* scan_go count_go scatter_go settle_go settle halo*
  arr_valid arr_data* lrd_rsp_valid lrd_rsp_data*}]
set dep_ready_in [get_ports dep_ready]
set boundary_out [get_ports {scan_out*
  arr_credit dep_valid dep_port* dep_dest* dep_data* lrd_valid lrd_table lrd_addr*
  chan_idle scan_done dep_empty fifo_empty no_free_slot count_ready arr_written
  cnt_valid cnt_cell* cnt_value* lst_valid lst_slot* lst_cell*
  err_write_parity err_write_refused err_range err_parity}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $channel_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $boundary_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $dep_ready_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
set_load 5 $channel_out
set_load 5 $boundary_out

# The clock's driver is left out while the flow writes this partition's timing views, because
# write_timing_model would count it into every arc and the top would read hold that much better.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Partition budgets
# Every signal between levels leaves a flip-flop and enters one, and a crossing has the core period less the
# 30 ps setup uncertainty, 970 ps, for the launching side, the top's wire, the clock skew between the two
# registers (100 ps, the tree's limit) and the capturing side. The departure bus runs straight across the top
# column into the exchange, whose departure pins stand level with each slice's, so its wires are under 60 um
# (about 30 ps). Every other output ends on a top register or the top's own logic. An outside delay of 750 ps
# on the outputs leaves this side 220 ps, a flip-flop and a wire across the slice, and the top 750 ps, of
# which its longest wire (slice 3 to the south strip, about 300 um on M6 with a repeater) takes 130 ps and the
# skew 100. The inputs keep 350 ps outside. dep_ready comes from the exchange, which keeps 170 ps for it, and
# ends on the slot free logic here, so it gets 300 ps outside: 800 + 300 - 970 = 130 ps for its short wire
# and the skew.
set_input_delay {*}$core_clock -max 350 $boundary_in
set_input_delay {*}$core_clock -min 0 $boundary_in
set_input_delay {*}$core_clock -max 300 $dep_ready_in
set_input_delay {*}$core_clock -min 0 $dep_ready_in
set_output_delay {*}$core_clock -max 750 $boundary_out
set_output_delay {*}$core_clock -min 0 $boundary_out
# The synthesized netlist has no chains yet, so the scan ports' cuts wait for the stitched ones.
if { [llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]] > 0 } {
  # Setup is cut on the scan ports in this mode, and their hold checks stay. scan_en is held at 0 here, so no
  # flip-flop takes its scan input, which make scan-capture proves from the scan flops' Liberty and the netlist.
  set_false_path -setup -from [get_ports scan_in*]
  # The top takes scan_out straight to its own scan_out ports, which the tester reads in shift only.
  set_false_path -setup -to [get_ports scan_out*]
}

# Slot channel
# The channel's pins on the die carry a 400 ps budget, and the top joins them to this partition by buffered wires
# only. Slices 0 to 2 sit against the west edge level with their pins. In revision B the pins of channel 3 move to
# the north edge, up to about 200 um from slice 3's pins, and we allow 100 ps for that wire, its repeaters and the
# reset gate on sc_req_ready, so the partition's pins take 500 ps in both revisions.
set_input_delay {*}$core_clock -max 500 $channel_in
set_input_delay {*}$core_clock -min 0 $channel_in
set_output_delay {*}$core_clock -max 500 $channel_out
set_output_delay {*}$core_clock -min 0 $channel_out

# Test pins
# Sign-off holds both by case analysis in each mode, and shift runs at 10 ns, so their only timing is in the
# flow, which leaves them free. We give their buffer trees the whole core period there.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_pins
set_input_delay {*}$core_clock -min 0 $test_pins
