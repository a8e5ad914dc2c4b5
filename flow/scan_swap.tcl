# Scan flop swap: every DFFHQN becomes its SDFH twin with SE on scan_en
source $::env(FLOW_DIR)/setup.tcl

read_physical_libraries
read_timing_libraries ss
read_verilog $::env(INPUT)
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has the same CLK, D and QN pins and adds SE and SI. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# No scan flop has an asynchronous reset, so the reset synchronizers'
# flops stay as they are. Any other flop left over is an error.
set synchronizers 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  if { [string match DFFASRHQN* [$master getName]] } {
    incr synchronizers
  } elseif { ![string match SDFH* [$master getName]] } {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $synchronizers asynchronous reset flops left off the chains"
if { [llength $left] > 0 } {
  error "flops without a scan twin: [join [lrange $left 0 19] {, }]"
}

write_db $::env(OUTPUT)
