# Congestion map of the design at global route, drawn by OpenROAD offscreen:
# its own global route of the stage's DEF, on the platform's layers and
# adjustments, as a heat map over the cells.
# Variables: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, IMAGE_DEF, IMAGE_FILE, IMAGE_RESOLUTION, FASTROUTE_TCL
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

# The heat map is filled only inside the viewer's event loop
proc save_congestion_image {} {
  gui::set_heatmap Routing rebuild
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
gui::show save_congestion_image false
