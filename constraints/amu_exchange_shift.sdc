# Lamballe-AMU exchange partition, scan shift mode (ps, fF)

# Clock
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The departure queues have a typical view only, so they carry twice the derate of the cells around them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set inputs [get_ports {rst_n scan_en test_mode scan_in*
  rx*_valid rx*_data* tx*_credit
  dep*_valid dep*_port* dep*_dest* dep*_data* arr*_ready
  node_x* node_y* node_z* step* send_markers}]
set outputs [get_ports {scan_out*
  tx*_valid tx*_data* rx*_credit
  dep*_ready arr*_valid arr*_data*
  markers_sent marker_set* rx_atom* tx_atom* err_bad_header* err_wrong_step* err_parity* tx_credits*}]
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
