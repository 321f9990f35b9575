# Congestion map of a placed DEF: OpenROAD's own global route on the
# router's layers and adjustments, its heat map saved as a picture and as
# a table of gcells for layout_figures.py.
# Variables: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, IMAGE_DEF, IMAGE_DIR, FASTROUTE_TCL
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion

# The heat map fills only inside the viewer's event loop
proc save_congestion_views {} {
  set folder $::env(IMAGE_DIR)
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing [file join $folder congestion.csv]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 0.08 [file join $folder congestion.png]

  # Inner corner: the notch is the box that the routing blockages share
  set block [ord::get_db_block]
  set corner_x {}
  set corner_y {}
  foreach obstruction [$block getObstructions] {
    lappend corner_x [[$obstruction getBBox] xMin]
    lappend corner_y [[$obstruction getBBox] yMin]
  }
  set x [ord::dbu_to_microns [tcl::mathfunc::max {*}$corner_x]]
  set y [ord::dbu_to_microns [tcl::mathfunc::max {*}$corner_y]]
  set reach 40
  save_image -resolution 0.03 -area [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] \
    [file join $folder congestion_corner.png]
}
gui::show save_congestion_views false
