# Parasitics of a routed database, in a session of its own
source $::env(FLOW_DIR)/setup.tcl

read_checkpoint $::env(INPUT)
suppress_message STA 1111
read_timing_libraries {ss ff}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
