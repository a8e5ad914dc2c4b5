# Detailed routing and filler cells
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)
set reports $level_dir/reports
file mkdir $reports

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 30 -verbose 1

# fillers
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# The router's own count of what it left is kept with the reports.
# Sign-off runs its checker on the finished layout again.
if { ![grt::have_routes] } {
  error "no global routes in the database"
}
set violations 0
if { [file exists $reports/route_drc.rpt] } {
  set file [open $reports/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if { [string match "violation type:*" $line] } {
      incr violations
    }
  }
  close $file
}
set file [open $reports/route_violations.txt w]
puts $file "router violations $violations"
close $file
puts "router violations $violations"

write_db $::env(OUTPUT)
