# Partition views for the top: abstract LEF and Liberty of one corner
source $::env(FLOW_DIR)/setup.tcl

set corner $::env(CORNER)
read_checkpoint $::env(INPUT)
read_timing_libraries $corner
set_flow_rc
if { $::env(VIEW_SPEF) != "" } {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1

# The clock port's driving cell would go into every arc of the model (about
# 25 ps), and the top would then see hold at this boundary better than it
# is. The constraints are read with set_driving_cell skipped on clock ports.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell { args } {
  set ports [lindex $args end]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set kept {}
  foreach port [get_ports $ports] {
    if { [lsearch -exact $clock_ports [get_full_name $port]] < 0 } {
      lappend kept $port
    }
  }
  if { [llength $kept] > 0 } {
    set_driving_cell_from_sdc {*}[lrange $args 0 end-1] $kept
  }
}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_from_sdc set_driving_cell

# The slow and typical views are functional ones, with scan_en and
# test_mode held at 0 and the SI checks off, as the flow repairs setup. The
# fast view keeps scan free, so the top still sees the shift paths' hold.
if { $corner in {ss tt} } {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)

# The mean register clock arrival behind the clock pin, which the top's
# clock trunk adds to each partition pin's own arrival when it balances.
set file [open $level_dir/${level}_${corner}_clock.txt w]
puts $file [format "mean_clock_arrival_ps %.1f" [mean_clock_arrival clk_core $corner]]
close $file

if { [info exists ::env(LEF_OUTPUT)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUTPUT).tmp
  file rename -force $::env(LEF_OUTPUT).tmp $::env(LEF_OUTPUT)
}
