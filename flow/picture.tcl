# Layout picture of the placed level, without the supply nets
source $::env(FLOW_DIR)/setup.tcl

read_checkpoint $::env(INPUT)

save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUTPUT).png
file rename -force $::env(OUTPUT).png $::env(OUTPUT)
