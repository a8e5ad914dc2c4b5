# Lamballe-AMU slice partition, scan shift mode (ps, fF)

# Clock
create_clock -name clk_core -period 10000 [get_ports clk]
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

# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set inputs [get_ports {rst_n scan_en test_mode scan_in*
  sc_req_valid sc_req_op* sc_req_addr* sc_req_data* sc_rsp_ready
  phase* scan_go count_go scatter_go settle_go settle halo*
  arr_valid arr_data* dep_ready lrd_rsp_valid lrd_rsp_data*}]
set outputs [get_ports {scan_out*
  sc_req_ready sc_rsp_valid sc_rsp_data* sc_rsp_mask*
  arr_credit dep_valid dep_port* dep_dest* dep_data* lrd_valid lrd_table lrd_addr*
  chan_idle scan_done dep_empty fifo_empty no_free_slot count_ready arr_written
  cnt_valid cnt_cell* cnt_value* lst_valid lst_slot* lst_cell*
  err_write_parity err_write_refused err_range err_parity}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Every port, a quarter of the tester period
set_input_delay {*}$core_clock -max 2500 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 2500 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
