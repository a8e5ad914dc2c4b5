# Lamballe-AMU exchange partition, functional mode (ps, fF)

# Clock
create_clock -name clk_core -period 1000 [get_ports clk]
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

# Functional mode holds scan shift and the clock-gate test enable off. The flow reads this file without the case
# analysis, so that shift paths are timed and get their hold repair there too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set torus_in [get_ports {rx*_valid rx*_data* tx*_credit}]
set torus_out [get_ports {tx*_valid tx*_data* rx*_credit}]
set boundary_in [get_ports {rst_n scan_in* arr*_ready node_x* node_y* node_z* step* send_markers}]
set departure_in [get_ports {dep*_valid dep*_port* dep*_dest* dep*_data*}]
set boundary_out [get_ports {scan_out*
  markers_sent marker_set* rx_atom* tx_atom* err_bad_header* err_wrong_step* err_parity* tx_credits*}]
set arrival_out [get_ports {arr*_valid arr*_data*}]
set dep_ready_out [get_ports dep*_ready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $torus_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $boundary_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $departure_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
set_load 5 $torus_out
set_load 5 $boundary_out
set_load 5 $arrival_out
set_load 5 $dep_ready_out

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
# registers (100 ps, the tree's limit) and the capturing side. The arrival outputs end on the steering's input
# stage, beside this partition at mid-height, about 200 um from the farthest port: an outside delay of 650 ps
# leaves this side 320 ps, and the top 650 ps for 90 ps of wire, the skew and the stage's setup. The other
# outputs end on the sequencer's and registers' logic in the top, and take 750 ps outside, as the slices' do.
# The departure bus comes straight across the top column from the slices, level with each slice, over wires
# under 60 um: the slices keep 220 ps for their side and this side keeps 520 ps (450 outside), which leaves
# 230 ps for the wire and the skew. dep_ready ends on the slices' slot free logic, which keeps 670 ps (300
# outside), so this side keeps 170 ps (800 outside), and 130 ps remain for the wire and the skew.
set_input_delay {*}$core_clock -max 350 $boundary_in
set_input_delay {*}$core_clock -min 0 $boundary_in
set_input_delay {*}$core_clock -max 450 $departure_in
set_input_delay {*}$core_clock -min 0 $departure_in
set_output_delay {*}$core_clock -max 750 $boundary_out
set_output_delay {*}$core_clock -min 0 $boundary_out
set_output_delay {*}$core_clock -max 650 $arrival_out
set_output_delay {*}$core_clock -min 0 $arrival_out
set_output_delay {*}$core_clock -max 800 $dep_ready_out
set_output_delay {*}$core_clock -min 0 $dep_ready_out
# The synthesized netlist has no chains yet, so the scan ports' cuts wait for the stitched ones.
if { [llength [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]] > 0 } {
  # Setup is cut on the scan ports in this mode, and their hold checks stay. scan_en is held at 0 here, so no
  # flip-flop takes its scan input, which make scan-capture proves from the scan flops' Liberty and the netlist.
  set_false_path -setup -from [get_ports scan_in*]
  # The top takes scan_out straight to its own scan_out ports, which the tester reads in shift only.
  set_false_path -setup -to [get_ports scan_out*]
}

# Torus ports
# The die's torus pins carry the revision-B budget of 550 ps. The exchange stands against the east edge beside
# them, so the top's part is a short wire, a buffer and, on tx_valid and rx_credit, the reset gate. We allow it
# 50 ps, which gives the partition's pins 600 ps.
set_input_delay {*}$core_clock -max 600 $torus_in
set_input_delay {*}$core_clock -min 0 $torus_in
set_output_delay {*}$core_clock -max 600 $torus_out
set_output_delay {*}$core_clock -min 0 $torus_out

# Test pins
# Sign-off holds both by case analysis in each mode, and shift runs at 10 ns, so their only timing is in the
# flow, which leaves them free. We give their buffer trees the whole core period there.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_pins
set_input_delay {*}$core_clock -min 0 $test_pins
