# Layout picture of the placed level, cells and macros without nets
source $::env(FLOW_DIR)/setup.tcl

read_checkpoint $::env(INPUT)

# The viewer leaves out cells under about a pixel, which 1,600 pixels on
# the top's long side still show.
set die [[ord::get_db_block] getDieArea]
set longest [expr { max([$die dx], [$die dy]) / 1000.0 }]
set resolution [expr { max(0.15, $longest / 1600.0) }]

save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(OUTPUT).png
file rename -force $::env(OUTPUT).png $::env(OUTPUT)
