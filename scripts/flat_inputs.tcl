# Netlist and placement-estimated parasitics of one level, for flat timing before routing
#   LEVEL=amu_slice DATABASE=build/amu_slice/7_place.odb NETLIST=build/own-checks/flat/amu_slice.v \
#     SPEF=build/own-checks/flat/amu_slice.spef openroad -no_init -exit scripts/flat_inputs.tcl
# A routed level needs none of this: its sign-off run writes layout/final.v and parasitics/CORNER.spef.

foreach name {LEVEL DATABASE NETLIST SPEF} {
  if { ![info exists ::env($name)] } {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
if { ![file exists $::env(DATABASE)] } {
  puts "FAIL setup: $::env(DATABASE) does not exist"
  exit 1
}
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
if { ![info exists ::env(FLOW_THREADS)] } {
  set ::env(FLOW_THREADS) 4
}
set ::env(LEVEL_DIR) [file dirname $::env(NETLIST)]
source flow/setup.tcl

read_checkpoint $::env(DATABASE)
set block [ord::get_db_block]
if { $block == "NULL" || [$block getName] ne $level } {
  puts "FAIL setup: $::env(DATABASE) does not hold $level"
  exit 1
}

# Physical-only cells (taps, fillers) have no signal pin and no Liberty cell, so the
# netlist leaves them out, as the sign-off export does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)

# The flow's wire model: the kit's layer values, with clock nets on M5. Partition views
# give the top's block pins their capacitance.
suppress_message STA 1111
read_timing_libraries {ss}
set_flow_rc
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "wrote $::env(NETLIST) and $::env(SPEF) (parasitics estimated from placement)"
