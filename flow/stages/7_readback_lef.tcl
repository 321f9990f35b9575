# Read-back of the LEF abstract in the router, as a top reads it: the
# technology LEF, then the view. The macro's class, size, pins and
# obstructions are then checked against the routed database (6_final.odb),
# which the session loads in place of the LEF library once they are counted.
source [file join [file dirname [info script]] 7_readback_common.tcl]

set design [env_value DESIGN_NAME]
set check lef
set view [readback_file $check $design.lef]

read_lef [env_value TECH_LEF]
set messages [logged $check { read_lef -library $view }]
set bad [problems $messages]
if {[llength $bad]} {
  readback_fail $check "$design.lef: [join $bad {; }]"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  readback_fail $check "$design.lef has no macro $design"
}

# The macro as read: everything below is plain data, kept once the database
# replaces the library.
set lef_class [$master getType]
set lef_size [list [$master getWidth] [$master getHeight]]
set lef_origin [$master getOrigin]
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set lef_obstructions {}
foreach box [$master getObstructions] {
  lappend lef_obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

read_db [file join [env_value RESULTS_DIR] 6_final.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign [notch_box] nx0 ny0 nx1 ny1
lassign $die_box x0 y0 x1 y1
set l_area [expr {($x1 - $x0) * ($y1 - $y0) - ($nx1 - $nx0) * ($ny1 - $ny0)}]
set units [$block getDbUnitsPerMicron]
set failed {}

# class and size: a block with the die's box, from the origin
if {$lef_class ne "BLOCK"} {
  lappend failed "CLASS $lef_class, not BLOCK"
}
if {$lef_size ne [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] || $lef_origin ne {0 0} || $x0 != 0 || $y0 != 0} {
  lappend failed "SIZE [lmap v $lef_size {expr {$v / double($units)}}] at origin $lef_origin, die $die_box"
}

# pins: the same names, directions, uses and shapes as the block's terminals
set block_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set block_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set missing {}
foreach name [dict keys $block_pins] {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $block_pins $name]} {
    lappend extra $name
  }
}
if {[llength $missing]} {
  lappend failed "[llength $missing] of [dict size $block_pins] pins missing, first [lindex $missing 0]"
}
if {[llength $extra]} {
  lappend failed "[llength $extra] pins that the block has not, first [lindex $extra 0]"
}
set differing 0
set example ""
dict for {name pin} $block_pins {
  if {[dict exists $lef_pins $name] && [dict get $lef_pins $name] ne $pin} {
    incr differing
    if {$example eq ""} {
      set example $name
    }
  }
}
if {$differing} {
  lappend failed "$differing pins differ from the block's in direction, use or shape, first $example"
}

# obstructions: each routing layer blocked over the L, die less notch, and
# nothing in the notch, which the top routes through
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0, min($ay1, $by1) - max($ay0, $by0))}]
}
set notch [list $nx0 $ny0 $nx1 $ny1]
set by_layer [dict create]
foreach obstruction $lef_obstructions {
  set layer [lindex $obstruction 0]
  set box [lrange $obstruction 1 4]
  dict lappend by_layer $layer $box
  if {[overlap $box $notch] > 0} {
    lappend failed "obstruction $obstruction enters the notch $notch"
  }
  lassign $box bx0 by0 bx1 by1
  if {$bx0 < $x0 || $by0 < $y0 || $bx1 > $x1 || $by1 > $y1} {
    lappend failed "obstruction $obstruction leaves the die"
  }
}
set routing_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  lappend routing_layers $name
  set boxes [expr {[dict exists $by_layer $name] ? [dict get $by_layer $name] : {}}]
  # area covered: each box's own, less its overlaps with the boxes before it
  set covered 0
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] bx0 by0 bx1 by1
    incr covered [expr {($bx1 - $bx0) * ($by1 - $by0)}]
    for {set j 0} {$j < $i} {incr j} {
      incr covered [expr {-[overlap [lindex $boxes $i] [lindex $boxes $j]]}]
    }
  }
  if {$covered != $l_area} {
    lappend failed [format "layer %s blocked over %.1f um2 of the L's %.1f" $name \
      [expr {$covered / double($units * $units)}] [expr {$l_area / double($units * $units)}]]
  }
}
# and no pin shape inside the notch
dict for {name pin} $lef_pins {
  foreach shape [lindex $pin 2] {
    if {[overlap [lrange $shape 1 4] $notch] > 0} {
      lappend failed "pin $name has a shape in the notch: $shape"
    }
  }
}

if {[llength $failed]} {
  readback_fail $check "$design.lef against 6_final.odb: [join $failed {; }]"
}
write_record $check [list [format \
  "lef %s.lef: pass, macro %s CLASS BLOCK %g x %g um = die, %d pins = block terminals (shapes equal), %d obstructions on %d layers, %d routing layers blocked over the L (%.1f um2), none in the notch" \
  $design $design [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}] \
  [dict size $lef_pins] [llength $lef_obstructions] [dict size $by_layer] [llength $routing_layers] \
  [expr {$l_area / double($units * $units)}]]]
