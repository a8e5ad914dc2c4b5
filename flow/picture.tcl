# Layout picture of a level: cells and macros, and signal wires once routed
source $::env(FLOW_DIR)/setup.tcl

read_checkpoint $::env(INPUT)

# The viewer leaves out cells under about a pixel, which 1,600 pixels on
# the top's long side still show.
set die [[ord::get_db_block] getDieArea]
set longest [expr { max([$die dx], [$die dy]) / 1000.0 }]
set resolution [expr { max(0.15, $longest / 1600.0) }]

set signal_nets [expr { [info exists ::env(SHOW_WIRES)] ? "true" : "false" }]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $signal_nets] \
  $::env(OUTPUT).png
file rename -force $::env(OUTPUT).png $::env(OUTPUT)
