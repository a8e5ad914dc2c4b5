# Final database, DEF, netlist and parasitics, and the routed timing report
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
set_flow_rc

# The database and DEF are written before extraction, which drops the
# router's patches.
set final $level_dir/final
write_def $final.def.tmp
write_verilog $final.v.tmp
write_db $final.odb.tmp

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef.tmp
# The timing engine reads the extracted parasitics back from the file.
read_spef $final.spef.tmp
set ::clock_tree_built 1
read_constraints
report_stage final

foreach suffix {def v spef odb} {
  file rename -force $final.$suffix.tmp $final.$suffix
}
set file [open $::env(OUTPUT) w]
puts $file "final database written"
close $file
