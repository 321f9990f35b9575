# Spare islands in the base layers, for metal-only ECOs (doc/plan.rst, Spare
# cells). After global placement, so that the islands are placed by query
# of where the logic went; before the stitch and the clock tree, so that the
# spare flops join their domain's chain and tree like any flop.
# Targets, in order: islands on a half-pitch lattice over the hclk flops
# (u_regs' host side), islands along the west, south and notch inner edges
# (the interface logic), then a grid of SPARE_PITCH over the whole L. Each
# island is two abutted rows, placed on free sites nearest its target and
# fixed; the cells that global placement put there are moved off by the
# next legalisation.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] spares.tcl]

load_stage 3_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix [env_value SPARE_PREFIX]
set pitch [expr {round([env_value SPARE_PITCH] * $dbu)}]
set inset [expr {round([env_value SPARE_EDGE_INSET] * $dbu)}]
set kit_rows [list [spare_kit SPARE_ROW_LOWER] [spare_kit SPARE_ROW_UPPER]]

foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    error "spares: [$inst getName] already carries the spare prefix"
  }
}

# rows
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_base [lindex $row_ys 0]

proc row_width {kit} {
  set width 0
  foreach entry $kit {
    lassign $entry role master count
    incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}
set island_width [expr {max([row_width [lindex $kit_rows 0]], [row_width [lindex $kit_rows 1]])}]

# obstacles: cells that no legalisation moves (taps, macros) and blockages,
# as x intervals per row
set obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
  global obstacles row_base row_height row_ys
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min([llength $row_ys] - 1, ($y1 - 1 - $row_base) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend obstacles [lindex $row_ys $index] [list $x0 $x1]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free x intervals of a row: its segments less its obstacles
proc free_intervals {y} {
  global segments obstacles
  set free {}
  if {![dict exists $segments $y]} {
    return {}
  }
  set blocked [expr {[dict exists $obstacles $y] ? [lsort -integer -index 0 [dict get $obstacles $y]] : {}}]
  foreach segment [dict get $segments $y] {
    lassign $segment x0 x1
    set start $x0
    foreach interval $blocked {
      lassign $interval b0 b1
      if {$b1 <= $start || $b0 >= $x1} {
        continue
      }
      if {$b0 > $start} {
        lappend free [list $start $b0]
      }
      set start [expr {max($start, $b1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}

proc intersect {a b} {
  set result {}
  foreach ia $a {
    foreach ib $b {
      set lo [expr {max([lindex $ia 0], [lindex $ib 0])}]
      set hi [expr {min([lindex $ia 1], [lindex $ib 1])}]
      if {$lo < $hi} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

# Nearest free place for an island whose lower left corner is wanted at
# (x, y), within radius: {x lower_row_y} or {}.
proc find_place {x y radius} {
  global row_ys row_base row_height site_width island_width
  set wanted [expr {int(round(double($y - $row_base) / $row_height))}]
  set best {}
  set best_cost inf
  set span [expr {$radius / $row_height}]
  for {set offset 0} {$offset <= $span} {incr offset} {
    foreach index [lsort -unique [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]]] {
      if {$index < 0 || $index + 1 >= [llength $row_ys]} {
        continue
      }
      set lower [lindex $row_ys $index]
      set dy [expr {abs($lower - $y)}]
      if {$dy >= $best_cost} {
        continue
      }
      foreach interval [intersect [free_intervals $lower] [free_intervals [lindex $row_ys [expr {$index + 1}]]]] {
        lassign $interval lo hi
        # first site at or after lo, last start that fits before hi
        set first [expr {$lo + (($site_width - (($lo - $row_base) % $site_width)) % $site_width)}]
        set last [expr {$hi - $island_width}]
        set last [expr {$last - ((($last - $row_base) % $site_width + $site_width) % $site_width)}]
        if {$last < $first} {
          continue
        }
        set at [expr {min(max($x, $first), $last)}]
        set at [expr {$at - ((($at - $row_base) % $site_width + $site_width) % $site_width)}]
        if {$at < $first} {
          incr at $site_width
        }
        set cost [expr {abs($at - $x) + $dy}]
        if {$cost < $best_cost && $cost <= $radius} {
          set best_cost $cost
          set best [list $at $lower]
        }
      }
    }
  }
  return $best
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# targets: {x y domain kind}, island centres
set core [$block getCoreArea]
set cx0 [$core xMin]
set cy0 [$core yMin]
set cx1 [$core xMax]
set cy1 [$core yMax]
lassign [notch_box] nx0 ny0 nx1 ny1
set notch [list [list $nx0 $ny0 $nx1 $ny1]]
set island_height [expr {2 * $row_height}]
set targets {}

# hclk flops: the middle 90% of their places in x and in y
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [spare_clock_root [$inst findITerm CLK]] eq "hclk"} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] == 0} {
  error "spares: no hclk flop found"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set count [llength $xs]
set hx0 [lindex $xs [expr {$count / 20}]]
set hx1 [lindex $xs [expr {19 * $count / 20}]]
set hy0 [lindex $ys [expr {$count / 20}]]
set hy1 [lindex $ys [expr {19 * $count / 20}]]
# host islands on a lattice of half the pitch over the hclk flops, less the
# grid's own points: three times the grid's density there
set host 0
set half_pitch [expr {$pitch / 2}]
for {set k 1} {$cx0 + $k * $half_pitch < $cx1} {incr k} {
  for {set l 1} {$cy0 + $l * $half_pitch < $cy1} {incr l} {
    set x [expr {$cx0 + $k * $half_pitch}]
    set y [expr {$cy0 + $l * $half_pitch}]
    if {($k % 2) && ($l % 2)} {
      continue
    }
    if {$x >= $hx0 && $x <= $hx1 && $y >= $hy0 && $y <= $hy1} {
      lappend targets [list $x $y hclk host]
      incr host
    }
  }
}
if {$host == 0} {
  lappend targets [list [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}] hclk host]
}

# edges: between the grid's points, SPARE_EDGE_INSET inside the edge
set half_width [expr {$island_width / 2}]
set half_height [expr {$island_height / 2}]
for {set y [expr {$cy0 + $pitch}]} {$y < $cy1 - $inset} {incr y $pitch} {
  lappend targets [list [expr {$cx0 + $inset + $half_width}] $y clk_core west]
}
for {set x [expr {$cx0 + $pitch}]} {$x < $cx1 - $inset} {incr x $pitch} {
  lappend targets [list $x [expr {$cy0 + $inset + $half_height}] clk_core south]
}
for {set y [expr {$cy0 + $pitch}]} {$y < $cy1 - $inset} {incr y $pitch} {
  if {$y > $ny0} {
    lappend targets [list [expr {$nx0 - $inset - $half_width}] $y clk_core notch]
  }
}
for {set x [expr {$cx0 + $pitch}]} {$x < $cx1 - $inset} {incr x $pitch} {
  if {$x > $nx0} {
    lappend targets [list $x [expr {$ny0 - $inset - $half_height}] clk_core notch]
  }
}

# grid over the L
for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {incr x $pitch} {
  for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {incr y $pitch} {
    lappend targets [list $x $y clk_core grid]
  }
}

# placing: a target inside a macro or the notch is dropped, as is one within
# a quarter pitch of an island already placed
set placed {}
set skipped {}
foreach target $targets {
  lassign $target x y domain kind
  if {[inside_any $x $y $macro_boxes] || [inside_any $x $y $notch]} {
    lappend skipped "$kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] (macro or notch)"
    continue
  }
  set near 0
  foreach island $placed {
    lassign $island px py
    if {abs($px - $x) + abs($py - $y) < $pitch / 4} {
      set near 1
    }
  }
  if {$near} {
    lappend skipped "$kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] (beside an island)"
    continue
  }
  set place [find_place [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$pitch / 2}]]
  if {$place eq {}} {
    lappend skipped "$kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] (no free sites within half a pitch)"
    continue
  }
  lassign $place at lower
  lappend placed [list [expr {$at + $half_width}] [expr {$lower + $half_height}] $domain $kind $at $lower]
  add_obstacle $at $lower [expr {$at + $island_width}] [expr {$lower + $island_height}]
}

# cells: lower row, then upper row, each from the island's left edge, in
# the row's orientation. Inputs on the island's ties (a flop's clock on its
# domain's clock, SE on scan_en, SI left to the stitch), outputs open.
# Combinational spares, ties and tie nets are dont_touch, so that no repair
# sizes, buffers or removes them; spare flops are not, since dont_touch stops
# the tree builder (ODB-0370), and the final check sees that nothing
# changed them.
set scan_enable [[$block findBTerm scan_en] getNet]
set entries {}
set island 0
set area 0
foreach island_place $placed {
  lassign $island_place centre_x centre_y domain kind at lower
  set clock [[$block findBTerm $domain] getNet]
  set tie_nets [dict create]
  foreach level {hi lo} {
    dict set tie_nets $level [odb::dbNet_create $block [spare_tie_net_name $island $level]]
  }
  set index_of {}
  foreach kit $kit_rows row_y [list $lower [expr {$lower + $row_height}]] {
    set orient ""
    foreach segment [dict get $segments $row_y] {
      lassign $segment x0 x1 segment_orient
      if {$at >= $x0 && $at < $x1} {
        set orient $segment_orient
      }
    }
    if {$orient eq ""} {
      error "spares: island $island at $at $row_y lies on no row"
    }
    set x $at
    foreach entry $kit {
      lassign $entry role master_name count tie
      set master [[ord::get_db] findMaster $master_name]
      for {set n 0} {$n < $count} {incr n} {
        dict incr index_of $role
        set name [spare_name $island $role [expr {[dict get $index_of $role] - 1}]]
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        foreach iterm [signal_iterms $inst] {
          set pin [[$iterm getMTerm] getName]
          if {$role in $::spare_tie_roles} {
            if {[$iterm isOutputSignal]} {
              $iterm connect [dict get $tie_nets [string range $role 3 end]]
            }
          } elseif {[$iterm isOutputSignal]} {
            continue
          } elseif {$role in $::spare_flop_roles && $pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$role in $::spare_flop_roles && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {$role in $::spare_flop_roles && $pin eq "SI"} {
            continue
          } else {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
        if {$role ni $::spare_flop_roles} {
          $inst setDoNotTouch 1
        }
        lappend entries [list $name $master_name $island $role $domain $x $row_y $orient]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr x [$master getWidth]
      }
    }
  }
  # dont_touch once connected: the database refuses a new pin on such a net
  foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
  }
  puts [format "spares: island %02d %-5s %-8s at %.2f %.2f um" $island $kind $domain \
    [expr {double($at) / $dbu}] [expr {double($lower) / $dbu}]]
  incr island
}
foreach line $skipped {
  puts "spares: target dropped: $line"
}

# share of the standard-cell area of the design (taps and macros left out)
set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "LOCKED" || [string match ${prefix}* [$inst getName]]} {
    continue
  }
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
set results [env_value RESULTS_DIR]
write_spare_list [file join $results 3_spares.csv] $entries
set report [open [file join $results 3_spares.rpt] w]
set by_kind {}
foreach island_place $placed {
  dict incr by_kind "[lindex $island_place 3] [lindex $island_place 2]"
}
puts $report [format "spares: %d islands (%s), %d cells, %.2f um2, %.2f%% of the design's %.1f um2 of standard cells" \
  $island [join [lmap {key value} $by_kind {list $value $key}] ", "] [llength $entries] [expr {$area / $square}] \
  [expr {100.0 * $area / $design_area}] [expr {$design_area / $square}]]
puts $report [format "spares: island %.3f x %.3f um, pitch %.1f um, edge inset %.1f um" \
  [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}] \
  [env_value SPARE_PITCH] [env_value SPARE_EDGE_INSET]]
foreach line $skipped {
  puts $report "spares: target dropped: $line"
}
close $report
puts [read [open [file join $results 3_spares.rpt]]]

global_connect
save_stage 3_spares
