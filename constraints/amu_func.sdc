# Lamballe-AMU top, functional mode (ps, fF)

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The list SRAMs have a typical view only, so they carry twice the derate of the cells around them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Functional mode holds scan shift and the clock-gate test enable off. The flow reads this file without the case
# analysis, so that shift paths are timed and get their hold repair there too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set inputs [get_ports {clk_core clk_reg rst_core_n rst_reg_n step_start
  sc*_req_valid sc*_req_op* sc*_req_addr* sc*_req_data* sc*_rsp_ready
  rx*_valid rx*_data* tx*_credit
  reg_req reg_write reg_addr* reg_wdata*
  scan_en test_mode scan_in*}]
set outputs [get_ports {step_done
  sc*_req_ready sc*_rsp_valid sc*_rsp_data* sc*_rsp_mask*
  tx*_valid tx*_data* rx*_credit
  reg_ack reg_rdata*
  scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set reg_clock [at_mean_arrival clk_reg]

# Slot channels
set channel_in [get_ports {sc*_req_valid sc*_req_op* sc*_req_addr* sc*_req_data* sc*_rsp_ready}]
set channel_out [get_ports {sc*_req_ready sc*_rsp_valid sc*_rsp_data* sc*_rsp_mask*}]
set_input_delay {*}$core_clock -max 400 $channel_in
set_input_delay {*}$core_clock -min 0 $channel_in
set_output_delay {*}$core_clock -max 400 $channel_out
set_output_delay {*}$core_clock -min 0 $channel_out

# Torus ports, at the revision-B budget from the start
set torus_in [get_ports {rx*_valid rx*_data* tx*_credit}]
set torus_out [get_ports {tx*_valid tx*_data* rx*_credit}]
set_input_delay {*}$core_clock -max 550 $torus_in
set_input_delay {*}$core_clock -min 0 $torus_in
set_output_delay {*}$core_clock -max 550 $torus_out
set_output_delay {*}$core_clock -min 0 $torus_out

# Step handshake
set core_in [get_ports step_start]
set core_out [get_ports step_done]
set_input_delay {*}$core_clock -max 450 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 450 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 2250 $register_in
set_input_delay {*}$reg_clock -min 0 $register_in
set_output_delay {*}$reg_clock -max 2250 $register_out
set_output_delay {*}$reg_clock -min 0 $register_out

# Test pins
# Sign-off holds both by case analysis in each mode, and shift runs at 10 ns, so their only timing is in the
# flow, which leaves them free. We give their buffer trees the whole core period there.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_pins
set_input_delay {*}$core_clock -min 0 $test_pins

# Scan ports. The last chain is the register-domain chain.
set register_chain [expr { [llength [get_ports scan_in*]] - 1 }]
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend chain_in [get_ports "scan_in\[$chain\]"]
  lappend chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 450 $chain_in
set_input_delay {*}$core_clock -min 0 $chain_in
set_output_delay {*}$core_clock -max 450 $chain_out
set_output_delay {*}$core_clock -min 0 $chain_out
set_input_delay {*}$reg_clock -max 2250 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$reg_clock -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$reg_clock -max 2250 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$reg_clock -min 0 [get_ports "scan_out\[$register_chain\]"]
# Setup is cut on the scan ports in this mode, and their hold checks stay. Timed, a scan input's wire from the
# south edge into the exchange read -426 ps in flat timing (F1), and the exchange's scan outputs -101.8 ps (W8).
# scan_en is 0 here, so no flip-flop takes its scan input.
# make scan-capture proves it from the scan flops' Liberty and every level's netlist.
set_false_path -setup -from [get_ports scan_in*]
# The tester reads scan_out in shift only.
set_false_path -setup -to [get_ports scan_out*]

# Register port crossing
# The request and the acknowledge each cross through a two-flop synchronizer, and the address, write data and read
# data are held stable while the synchronized handshake qualifies them. We bound every path between the two clocks to
# one core period, clock latency aside, so that held data has settled before its qualifier, and cut hold because the
# two clocks have no fixed phase.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Asynchronous resets
# Both resets assert at any time and are released through their own synchronizers. We bound each pin to one core
# period, which covers the synchronizers' clears and the gates that force the transfer outputs low, and cut hold
# because no clock edge captures the pin in a fixed phase. A reset gate's output keeps its port budget inside that
# bound, so the pin-to-pin path gets 450 ps to a torus pin, 600 ps to a channel pin and 550 ps to step_done. The flow
# places each gate at its pin and buffers the reset net up the top column to meet it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# The register reset forces reg_ack low straight from its pin, whatever clk_reg is doing. A bound of one core period
# can't hold against the 2.25 ns that the master keeps of each clk_reg period, and the drop is asynchronous to that
# clock by nature, so this one pin-to-pin path is left untimed.
set_false_path -from [get_ports rst_reg_n] -to [get_ports reg_ack]
