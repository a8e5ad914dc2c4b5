# amu_b: revision B of the top, a script on revision A's routed database
source $::env(FLOW_DIR)/levels/amu.tcl
