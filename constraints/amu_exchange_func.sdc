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
set boundary_in [get_ports {rst_n scan_in*
  dep*_valid dep*_port* dep*_dest* dep*_data* arr*_ready
  node_x* node_y* node_z* step* send_markers}]
set boundary_out [get_ports {scan_out*
  dep*_ready arr*_valid arr*_data*
  markers_sent marker_set* rx_atom* tx_atom* err_bad_header* err_wrong_step* err_parity* tx_credits*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $torus_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $boundary_in
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode}]
set_load 5 $torus_out
set_load 5 $boundary_out

# The clock's driver is left out while the flow writes this partition's timing views, because
# write_timing_model would count it into every arc and the top would read hold that much better.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Partition budgets
# Every signal between partitions leaves a flip-flop and enters one, so a crossing path has the core period less
# the 30 ps setup uncertainty, 970 ps, for four parts: the launching flip-flop and its buffer to the pin, the top's
# wire, the clock skew between the two partitions' registers, and the capturing partition's logic. The longest top
# wire, from slice 3 at the north-west corner to the sequencer in the south strip or the far end of the exchange,
# is about 300 um. On M6 (12 ohm/um, 0.18 fF/um) with one repeater it takes about 130 ps at the slow corner with
# the late derate, and we hold 100 ps for skew, the tree's own limit. A flip-flop and one buffer take about 100 ps
# at the slow corner, so the capturing side keeps 970 - 100 - 130 - 100 = 640 ps. An outside delay of 350 ps on
# each boundary input leaves it 620 ps after uncertainty, and one of 850 ps on each boundary output leaves the
# launching side 120 ps, which only a flip-flop driving the pin through a buffer meets.
set_input_delay {*}$core_clock -max 350 $boundary_in
set_input_delay {*}$core_clock -min 0 $boundary_in
set_output_delay {*}$core_clock -max 850 $boundary_out
set_output_delay {*}$core_clock -min 0 $boundary_out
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
