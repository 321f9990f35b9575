# Picture of a routed DEF, drawn by OpenROAD offscreen: cells and signal
# wires, supplies left out.
# Variables: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, IMAGE_DEF, IMAGE_FILE, IMAGE_RESOLUTION
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_FILE)
