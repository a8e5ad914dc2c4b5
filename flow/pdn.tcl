# Power grid: M1/M2 rails and straps up to the level's top layer
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/levels/$level.tcl

read_checkpoint $::env(INPUT)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps by layer: width, spacing, pitch and offset in um. Each pitch is a
# whole number of rows or sites.
# The top's drop analysis feeds each partition's current in at the middle
# of each of its supply pins, the M5 straps in a slice. With 0.12 um
# straps and the mesh at a 21.6 um pitch, the drop at the slices' pins was
# 28.9 mV (4.13%, after W8), about 16 mV of it along the slice's strap to
# the nearest crossing of the top's M6. At a 5.4 um pitch the mesh
# spreads each bump's current over four times as many straps and vias.
# A level may widen a layer's straps (strap_widths in its settings).
set straps {
  M5 {0.216 0.072 5.4 2.7}
  M6 {0.288 0.096 5.4 2.7}
  M7 {0.544 0.128 10.8 5.4}
}
if { [info exists strap_widths] } {
  set straps [dict merge $straps $strap_widths]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $strap_layers end]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer $strap_layers {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [lindex $strap_layers 0]]
foreach lower [lrange $strap_layers 0 end-1] upper [lrange $strap_layers 1 end] {
  # pdngen's default V6 arrays break the cut spacing rules.
  if { $lower == "M6" } {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch {0.34 0.08}
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
}

# SRAMs: their M4 supply bars meet the first strap layer above them
set macro_cells {}
foreach master $macro_masters {
  if { [llength [insts_of $master]] > 0 } {
    lappend macro_cells $master
  }
}
if { [llength $macro_cells] > 0 } {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_connect -grid sram -layers [list M4 [lindex $strap_layers 0]]
}

# Partitions: each one's supply pins, on its own top layer, meet the top's
# straps on the layer above.
foreach {block pin_layer strap_layer} {amu_slice M5 M6 amu_exchange M6 M7} {
  if { [llength [insts_of $block]] > 0 } {
    define_pdn_grid -name $block -voltage_domains CORE -macro -cells $block \
      -halo {1.0 1.0 1.0 1.0}
    if { $pin_layer == "M6" } {
      add_pdn_connect -grid $block -layers [list $pin_layer $strap_layer] -cut_pitch {0.34 0.08}
    } else {
      add_pdn_connect -grid $block -layers [list $pin_layer $strap_layer]
    }
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
