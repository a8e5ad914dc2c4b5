# Lamballe-AMU top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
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

# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Core-domain ports, a quarter of the tester period
set core_in [get_ports {step_start
  sc*_req_valid sc*_req_op* sc*_req_addr* sc*_req_data* sc*_rsp_ready
  rx*_valid rx*_data* tx*_credit}]
set core_out [get_ports {step_done
  sc*_req_ready sc*_rsp_valid sc*_rsp_data* sc*_rsp_mask*
  tx*_valid tx*_data* rx*_credit}]
set_input_delay {*}$core_clock -max 2500 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 2500 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# Register-domain ports
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max 2500 $register_in
set_input_delay {*}$reg_clock -min 0 $register_in
set_output_delay {*}$reg_clock -max 2500 $register_out
set_output_delay {*}$reg_clock -min 0 $register_out

# Scan chains, each in one clock domain. The last chain is the register-domain chain.
set register_chain [expr { [llength [get_ports scan_in*]] - 1 }]
set chain_in {}
set chain_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend chain_in [get_ports "scan_in\[$chain\]"]
  lappend chain_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2500 $chain_in
set_input_delay {*}$core_clock -min 0 $chain_in
set_output_delay {*}$core_clock -max 2500 $chain_out
set_output_delay {*}$core_clock -min 0 $chain_out
set_input_delay {*}$reg_clock -max 2500 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$reg_clock -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$reg_clock -max 2500 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$reg_clock -min 0 [get_ports "scan_out\[$register_chain\]"]

# Register port crossing
# The tester runs both clocks at 100 MHz with no promise of phase, and no chain mixes them. The synchronizers and
# the held address, data and read data still cross, so every path between the clocks keeps the functional bound
# of one core period, clock latency aside, with hold cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Resets
# The tester holds both resets released while it shifts. A bound of one core period from the reset pins, as in
# functional mode, can't hold against the tester's 2.5 ns output budget on the reset-gated transfer outputs.
set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
