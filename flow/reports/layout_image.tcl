# Pictures of a placed DEF, drawn by OpenROAD offscreen: the cells, and
# the power grid without them.
# Variables: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, IMAGE_DEF, IMAGE_DIR
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set resolution 0.08
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file join $::env(IMAGE_DIR) layout.png]
save_image -resolution $resolution \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  -display_option {{Instances/StdCells/*} false} -display_option {Nets/Signal false} \
  [file join $::env(IMAGE_DIR) power_grid.png]
