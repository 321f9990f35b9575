# Placement picture for the spare islands: the placed DEF drawn by OpenROAD
# offscreen over the die, and the islands' boxes (um) beside it, which
# mark_boxes.py then outlines; the offscreen drawing shows no highlight.
# Variables: TECH_LEF, SC_LEF, ADDITIONAL_LEFS, IMAGE_DEF, IMAGE_FILE,
# IMAGE_BOXES, SPARE_PREFIX; optional IMAGE_AREA (x0 y0 x1 y1 in um) and
# IMAGE_HIDE_SIGNALS (routed layouts: cells show under no wire)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp "^$::env(SPARE_PREFIX)i(\[0-9\]+)_" [$inst getName] -> island]} {
    set box [$inst getBBox]
    set new [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      set new [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $island $new
  }
}
if {[dict size $boxes] == 0} {
  error "spare_image: no spare cell in $::env(IMAGE_DEF)"
}
set file [open $::env(IMAGE_BOXES) w]
foreach {island box} $boxes {
  puts $file [join [lmap value $box {expr {double($value) / $dbu}}] " "]
}
close $file

set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set resolution 0.2
if {[info exists ::env(IMAGE_AREA)]} {
  set area $::env(IMAGE_AREA)
  set resolution 0.05
}
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(IMAGE_HIDE_SIGNALS)]} {
  lappend options -display_option {Nets/Signal false}
}
puts "spare_image: area $area"
save_image -resolution $resolution -area $area {*}$options $::env(IMAGE_FILE)
