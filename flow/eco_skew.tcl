# ECO on the routed database: later clocks for SRAMs whose inputs miss
# setup, delay cells on endpoints short of hold, then a detailed route of
# the nets that it touched
#
# Each SRAM has a clock buffer of its own (flow/cts.tcl), on the tree
# ahead of the registers' delay buffers, so it is clocked about 100 ps
# before the registers at SS. Where a register drives an SRAM's address
# through long logic, the SRAM's early clock costs that path its setup: the
# slice's port read request reaches the record SRAMs' addresses through the
# slot compare (15 endpoints, -29.8 ps at SS in W26), which three ECO
# rounds of the resizer left. The SRAM's outputs had 257 ps or
# more of setup slack at SS, and its inputs 44 ps or more of hold slack at
# FF, so such an SRAM takes one buffer more on its clock pin, one at a
# time, while its inputs miss the setup margin and its outputs and its
# input hold keep theirs.
#
# The slack of a buffer is not predicted: after each insertion the three
# figures are read again, and a buffer that took the outputs or the input
# hold below its margin is removed again.
#
# Endpoints short of hold at FF after the last round's route (a scan input
# at -1.4 ps in W26, from a flip-flop beside it) get a delay cell each.
#
# Only the nets that the stage touched, and those that the route before
# left with violations, get new guides and new wires.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/route_check.tcl
source $::env(FLOW_DIR)/route_retry.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

set stage $::env(ECO_STAGE)
set setup_margin $::env(ECO_SKEW_SETUP_MARGIN)
set output_margin $::env(ECO_SKEW_OUTPUT_MARGIN)
set hold_margin $::env(ECO_SKEW_HOLD_MARGIN)
set shift_hold_margin $::env(ECO_SKEW_SHIFT_HOLD_MARGIN)
set max_buffers $::env(ECO_SKEW_MAX_BUFFERS)
set data_hold_margin $::env(ECO_SKEW_DATA_HOLD_MARGIN)
set data_setup_margin $::env(ECO_SKEW_DATA_SETUP_MARGIN)
set clock_buffer BUFx12_ASAP7_75t_L

read_checkpoint $::env(INPUT)
remove_fillers
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_dont_use
set_flow_rc
set reports $level_dir/reports
file mkdir $reports
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "no global routes in the database"
}

# The routed database is extracted in a session of its own, as in
# flow/eco.tcl; the constraints come after the parasitics.
set ::env(SPEF) $level_dir/${stage}_before.spef
exec openroad -no_init -exit $::env(FLOW_DIR)/extract.tcl >& $level_dir/logs/${stage}_extract.log
estimate_parasitics -placement
read_spef $level_dir/${stage}_before.spef
set ::clock_tree_built 1
read_constraints
report_stage ${stage}_before_repair

# Worst slack in ps of the paths that DELAY (max or min) selects with ARGS
# at CORNER; a large number where there is no such path.
proc slack_ps { delay corner args } {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [expr { [$path slack] * 1e12 }]
    if { $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The three figures of one SRAM: setup into its inputs at SS (functional
# mode, as sign-off's func mode), setup from its clock pin at SS, and hold
# into its inputs at FF with scan free.
proc sram_figures { inst } {
  set name [$inst getName]
  set inputs {}
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [$mterm getName] == "clk" } {
      set clock_pin [get_pins $name/clk]
    } elseif { [$mterm getIoType] == "INPUT" } {
      lappend inputs [get_pins $name/[$mterm getName]]
    }
  }
  if { $clock_pin == "" || [llength $inputs] == 0 } {
    error "eco_skew: $name has no clock pin or no inputs"
  }
  functional_mode 1
  set setup_in [slack_ps max ss -to $inputs]
  set setup_out [slack_ps max ss -from $clock_pin]
  functional_mode 0
  set hold_in [slack_ps min ff -to $inputs]
  return [list $setup_in $setup_out $hold_in]
}

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
# insert_buffer legalizes through the detailed placer, which must have run
# once in the session. Every cell that stands now is locked through the
# legalizations, so only the new cells move.
set locked {}
set locations [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set locations [$inst getName] [$inst getLocation]
  }
}
set touched {}
detailed_placement
global_route -start_incremental

set skew_buffers 0
foreach inst [lsort -command compare_inst_names [$block getInsts]] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  lassign [sram_figures $inst] setup_in setup_out hold_in
  set added 0
  while { $setup_in < $setup_margin && $added < $max_buffers } {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    # The pins stand on the SRAM's west edge: the buffer goes west of it.
    set x [expr { [$box xMin] / 1000.0 - 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]
    set buffer_name "sram_skew_[expr { $skew_buffers + 1 }]"
    insert_buffer -buffer_cell $clock_buffer -net [get_full_name [get_nets [$net getName]]] \
      -load_pins [get_pins $name/clk] -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    set new_net [[$inst findITerm clk] getNet]
    $new_net setSigType CLOCK
    lassign [sram_figures $inst] new_setup_in new_setup_out new_hold_in
    if { $new_setup_out < $output_margin || $new_hold_in < $hold_margin } {
      puts [format "eco_skew: %s: a buffer more would leave outputs %.1f ps, input hold %.1f ps: removed" \
        $name $new_setup_out $new_hold_in]
      # taken out by hand: remove_buffers with a name it does not match
      # strips every buffer, the clock tree's too
      set buffer [[$new_net getFirstOutput] getInst]
      set clock_iterm [$inst findITerm clk]
      $clock_iterm disconnect
      $clock_iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      break
    }
    incr added
    incr skew_buffers
    lappend touched $net $new_net
    puts [format "eco_skew: %s: buffer %d, inputs %.1f to %.1f ps at SS, outputs %.1f to %.1f ps, input hold %.1f to %.1f ps at FF" \
      $name $added $setup_in $new_setup_in $setup_out $new_setup_out $hold_in $new_hold_in]
    set setup_in $new_setup_in
    set setup_out $new_setup_out
    set hold_in $new_hold_in
  }
  if { $setup_in < $setup_margin } {
    puts [format "eco_skew: %s: inputs stay at %.1f ps at SS after %d buffers" $name $setup_in $added]
  }
}
puts "eco_skew: $skew_buffers SRAM clock buffers"

# Endpoints short of hold at FF with scan free get a delay cell on their
# pin: scan inputs below ECO_SKEW_SHIFT_HOLD_MARGIN, data pins below
# ECO_SKEW_DATA_HOLD_MARGIN where their setup at SS keeps
# ECO_SKEW_DATA_SETUP_MARGIN after the cell. Scan inputs only ever shift at
# a tenth of the functional clock.
unset_dont_use $delay_cells
set padded 0
set pad_margin [expr { max($shift_hold_margin, $data_hold_margin) }]
# The endpoints are listed first: a path found before a netlist change is
# gone after it (signal 11 on the second delay cell).
set short {}
foreach path [find_timing_paths -path_delay min -corner ff -slack_max [expr { $pad_margin * 1e-12 }] \
                -group_path_count 10000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [expr { [$path slack] * 1e12 }]
}
foreach {pin_path slack} $short {
  # output ports
  if { [string first / $pin_path] < 0 } {
    continue
  }
  set pin [get_pins $pin_path]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set pin_name [get_property $pin lib_pin_name]
  if { $pin_name == "SI" } {
    if { $slack >= $shift_hold_margin } {
      continue
    }
    set cell HB4xp67_ASAP7_75t_L
  } else {
    if { $slack >= $data_hold_margin } {
      continue
    }
    functional_mode 1
    set setup [slack_ps max ss -to $pin]
    functional_mode 0
    if { $setup < $data_setup_margin } {
      puts [format "eco_skew: %s short of hold at FF (%.1f ps) left: %.1f ps of setup at SS" \
        [get_full_name $pin] $slack $setup]
      continue
    }
    set cell HB1xp67_ASAP7_75t_L
  }
  lassign [$inst getLocation] x y
  puts [format "eco_skew: %s short of hold at FF: %.1f ps, %s" [get_full_name $pin] $slack $cell]
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  lappend touched $net
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
    -load_pins $pin -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name hold_pad -net_name hold_pad_net
  lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
  incr padded
}
set_dont_use $delay_cells
puts "eco_skew: $padded endpoints padded"

# the new cells keep a site clear on each side, as in flow/eco.tcl
set new_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    lappend new_cells {*}[get_cells [$inst getName]]
  }
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances $new_cells -left 1 -right 1
}
detailed_placement
check_placement -verbose
set moved 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
  if { [dict get $locations [$inst getName]] != [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  error "eco_skew: $moved locked cells moved"
}

# Only the nets that the stage touched lose their wires and are routed
# again; every other wire stays. The first try of this stage routed every
# signal net again along the kept guides, as the third round does, and a
# register-to-register hold path that no cell of the stage touched came
# out at -0.7 ps at FF (X16). The global router routes a net again only
# once it has lost its wires.
# A net that the route before left with a violation is routed again too
# (ECO_PREVIOUS_DRC, the router's report): the exchange's second round
# left one (E40).
if { [info exists ::env(ECO_PREVIOUS_DRC)] && $::env(ECO_PREVIOUS_DRC) != "" } {
  set file [open $::env(ECO_PREVIOUS_DRC)]
  set flagged 0
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend touched $net
      incr flagged
    }
  }
  close $file
  puts "eco_skew: $flagged net names with violations in the route before"
}
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_skew: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_${stage}.rpt -allow_congestion
route_detailed_retrying $reports/${stage}_route_drc.rpt $reports/${stage}_route_attempt.log

set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
count_router_violations $reports/${stage}_route_drc.rpt

# Written before the extraction, which drops the router's patches
write_db $::env(OUTPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $level_dir/${stage}_after.spef
estimate_parasitics -placement
read_spef $level_dir/${stage}_after.spef
report_stage $stage
