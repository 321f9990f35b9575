# Floorplan: L-shaped die sized from the netlist, or given, macros, pins, taps.
source [file join [file dirname [info script]] common.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_timing_views
foreach netlist [env_value SYNTH_NETLIST_FILES] {
  read_verilog $netlist
}
link_design [env_value DESIGN_NAME]
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Grid steps: x on sites and M5 tracks, y on rows and M4 tracks, so that
# macro pins (M4) and straps (M5) land on tracks
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
set site NULL
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite [env_value PLACE_SITE]]
  if {$found ne "NULL"} {
    set site $found
    break
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site [env_value PLACE_SITE]"
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_step [lcm $site_width [[$tech findLayer M5] getPitch]]
set y_step [lcm $row_height [[$tech findLayer M4] getPitch]]

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}
proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# Die: W = aspect * H, notch = fraction * W by fraction * H at the
# north-east. With margin m, the L's core area is
#   aspect * (1 - f^2) * H^2 - 2 m (1 + aspect) H + 4 m^2
# and is set to (cells + macros) / utilization.
set utilization [expr {[env_value CORE_UTILIZATION] / 100.0}]
set aspect [env_value DIE_ASPECT_RATIO]
set fraction [env_value NOTCH_FRACTION]
set margin [snap [expr {[env_value CORE_MARGIN] * $dbu}] [lcm $x_step $y_step]]
set margin_um [expr {double($margin) / $dbu}]
set target_um2 [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$aspect * (1.0 - $fraction * $fraction)}]
set b [expr {-2.0 * $margin_um * (1.0 + $aspect)}]
set c [expr {4.0 * $margin_um * $margin_um - $target_um2}]
set height_um [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_height [snap [expr {($height_um - 2.0 * $margin_um) * $dbu}] $y_step]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin}] $x_step]
set die_width [expr {$core_width + 2 * $margin}]

# A given outline (FLOORPLAN_DIE_UM, width and height in um; flow/grades/)
# replaces the sized one, so that another netlist takes the same slot: the
# notch, macros and pin edges then follow from it as above. It must lie on
# the grid steps, so that the snap above would have found it.
set given_die [env_optional FLOORPLAN_DIE_UM]
if {$given_die ne ""} {
  if {[llength $given_die] != 2} {
    error "floorplan: FLOORPLAN_DIE_UM is width and height in um, not '$given_die'"
  }
  set die_width [expr {round([lindex $given_die 0] * $dbu)}]
  set die_height [expr {round([lindex $given_die 1] * $dbu)}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
  if {$core_width % $x_step != 0 || $core_height % $y_step != 0} {
    error "floorplan: the given die $given_die um leaves a core off the grid steps of [expr {double($x_step) / $dbu}] x [expr {double($y_step) / $dbu}] um"
  }
  puts "floorplan: die given, not sized from CORE_UTILIZATION"
}
set notch_x [snap [expr {(1.0 - $fraction) * $die_width}] $x_step]
set notch_y [snap [expr {(1.0 - $fraction) * $die_height}] $y_step]
set core_l_area [expr {(double($core_width) * $core_height - double($die_width - $notch_x) * ($die_height - $notch_y)) / ($dbu * $dbu)}]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts "floorplan: die [um $die_width] x [um $die_height] um, notch from x [um $notch_x] y [um $notch_y]"
puts [format "floorplan: core of the L %.1f um2, utilization %.2f%%" $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]] \
  -site [$site getName]
source [env_value MAKE_TRACKS]

# Notch: rows end at the margin before it; the notch itself blocks
# placement and every layer, so no cell, wire, strap or pin enters it
set row_end [expr {$notch_x - $margin}]
set row_cut_y [expr {$notch_y - $margin}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y < $row_cut_y} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($row_end - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
}
odb::dbBlockage_create $block $notch_x $notch_y $die_width $die_height
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
  }
}
foreach {name value} [list notch_x_low $notch_x notch_y_low $notch_y notch_x_high $die_width notch_y_high $die_height] {
  odb::dbIntProperty_create $block $name $value
}

# Macros, found by master and instance name
set ring [macros_of fakeram7_128x64 {u_ring\.u_ring_ram\[[0-9]+\]}]
set geometry [macros_of fakeram7_128x64 {u_geom\.u_geom_ram}]
set cluster [macros_of fakeregfile_128x64 {u_clus\.u_clus_ram\[[0-9]+\]}]
if {[llength $ring] != 8 || [llength $geometry] != 1 || [llength $cluster] != 2} {
  error "floorplan: expected 8 ring, 1 geometry and 2 cluster macros, found [llength $ring], [llength $geometry], [llength $cluster]"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 11} {
  error "floorplan: $macro_count macros in the netlist, 11 expected"
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Ring: two 2 x 2 groups of columns with a channel between them; pins are
# on the left edge in R0. Slot s is ring_ram[2s] (low half) and [2s+1]
# (high half), side by side at one height, so address and enables stay
# short. Group A stands against the notch's vertical edge, flush with the
# top, its columns facing each other across the channel, which opens
# south onto the inner corner. Group B hangs under the notch's horizontal
# edge, flush with the east side, both columns facing west: over a macro
# only M6 runs east-west, and with B's columns facing each other every
# one of its nets from the corner had to cross the west column (256 gcell
# edges over capacity at the trial route, against 63 this way).
set ram_width [[[lindex $ring 0] getMaster] getWidth]
set ram_height [[[lindex $ring 0] getMaster] getHeight]
set ring_channel [snap [expr {[env_value RING_CHANNEL_WIDTH] * $dbu}] $x_step]
# Stacked macros keep a gap: abutting, the router left M4 wires at their
# common edge closer to the obstructions than the spacing rule allows
# (4 markers in routes R1 to R3).
set stack_gap [expr {max($y_step, [snap [expr {[env_value RING_STACK_GAP] * $dbu}] $y_step])}]
set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]

set a_east_x [snap_down [expr {$row_end - $ram_width}] $x_step]
set a_west_x [snap_down [expr {$a_east_x - $ring_channel - $ram_width}] $x_step]
set a_top_y [snap_down [expr {$core_top - $ram_height}] $y_step]
set a_low_y [snap_down [expr {$a_top_y - $ram_height - $stack_gap}] $y_step]

set b_east_x [snap_down [expr {$core_right - $ram_width}] $x_step]
set b_west_x [snap_down [expr {$b_east_x - $ring_channel - $ram_width}] $x_step]
set b_top_y [snap_down [expr {$row_cut_y - $ram_height}] $y_step]
set b_low_y [snap_down [expr {$b_top_y - $ram_height - $stack_gap}] $y_step]
set b_channel [expr {$b_east_x - $b_west_x - $ram_width}]
if {$b_west_x < $row_end} {
  error "floorplan: group B needs [um [expr {$core_right - $b_west_x}]] um under the notch, which is [um [expr {$core_right - $row_end}]] um wide"
}

set ring_sites [list \
  $a_west_x $a_top_y MY  $a_east_x $a_top_y R0  $a_west_x $a_low_y MY  $a_east_x $a_low_y R0 \
  $b_west_x $b_top_y R0  $b_east_x $b_top_y R0  $b_west_x $b_low_y R0  $b_east_x $b_low_y R0]
foreach inst $ring {x y orient} $ring_sites {
  place_fixed $inst $x $y $orient
}

# Geometry table by the west edge, top corner, pins facing east
set geometry_ram [lindex $geometry 0]
set geometry_height [[$geometry_ram getMaster] getHeight]
place_fixed $geometry_ram $margin [snap_down [expr {$core_top - $geometry_height}] $y_step] MY

# Cluster slots south-centre on the south edge, pins facing each other
set regfile_width [[[lindex $cluster 0] getMaster] getWidth]
set regfile_height [[[lindex $cluster 0] getMaster] getHeight]
set cluster_channel [snap [expr {[env_value CLUSTER_CHANNEL_WIDTH] * $dbu}] $x_step]
set cluster_center [snap [expr {[env_value CLUSTER_CENTER_FRACTION] * $die_width}] $x_step]
set cluster_west_x [snap_down [expr {$cluster_center - $cluster_channel / 2 - $regfile_width}] $x_step]
set cluster_east_x [snap [expr {$cluster_center + $cluster_channel / 2}] $x_step]
place_fixed [lindex $cluster 0] $cluster_west_x $margin MY
place_fixed [lindex $cluster 1] $cluster_east_x $margin R0

# Pins: memory master on the notch's inner edges, read channels on the
# vertical one, write channels on the horizontal one; the rest on the west
# and south edges. Group A blocks M4 along the vertical edge, so its pins
# are on M6, which crosses the macros; the horizontal edge takes M5.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly over tracks of LAYER between LOW and HIGH (dbu) on
# an edge at FIXED; vertical edges take horizontal layers and the reverse.
proc place_on_edge {ports layer_name edge fixed low high pin_length} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  if {$edge eq "vertical"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  # Two pitches short of the edge: at one, the pin placer finds the shape
  # too near the notch's blockage
  set fixed [expr {$fixed - 2 * [$layer getPitch]}]
  set step [expr {double([llength $usable]) / $count}]
  if {$step < 2.0} {
    error "floorplan: [llength $usable] tracks of $layer_name for $count pins"
  }
  for {set index 0} {$index < $count} {incr index} {
    set track [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    if {$edge eq "vertical"} {
      set location [list [um [expr {$fixed - $pin_length / 2}]] [um $track]]
      set size [list [um $pin_length] [um $width]]
    } else {
      set location [list [um $track] [um [expr {$fixed - $pin_length / 2}]]]
      set size [list [um $width] [um $pin_length]]
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location -pin_size $size
  }
}

set read_ports [ports_matching {m_axi_ar* m_axi_r*}]
set write_ports [ports_matching {m_axi_aw* m_axi_w* m_axi_b*}]
set west_ports [ports_matching {s_axis_pt_* ahb_* irq rst_n hresetn clk_core hclk scan_en test_mode scan_in* scan_out*}]
set south_ports [ports_matching {m_axis_fg_* m_axis_box_*}]
set assigned [concat $read_ports $write_ports $west_ports $south_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $assigned} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

# Pins of another layout (FLOORPLAN_PINS_DEF, flow/grades/): every port at the
# shape that the DEF gives it, so that a block of the same outline keeps its
# pins. Each pin there is one rectangle on one layer, placed unrotated.
proc place_pins_from_def {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
    error "floorplan: $path has no UNITS line"
  }
  set first [string first "\nPINS " $text]
  set last [string first "\nEND PINS" $text $first]
  if {$first < 0 || $last < 0} {
    error "floorplan: $path has no PINS section"
  }
  set section [string range $text $first $last]
  set section [string range $section [string first ";" $section]+1 end]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    dict set ports [$bterm getName] 0
  }
  set count 0
  foreach entry [regexp -all -inline {\n\s*- \S+ \+ NET [^;]*;} $section] {
    regexp {^\s*- (\S+) } [string trimleft $entry] -> name
    if {![dict exists $ports $name]} {
      error "floorplan: $path has a pin $name that the netlist lacks"
    }
    if {[regexp -all {\+ LAYER } $entry] != 1
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> status x y]} {
      error "floorplan: pin $name in $path is not one unrotated rectangle"
    }
    set scale [expr {1.0 / $def_dbu}]
    set location [list [expr {($x + ($x1 + $x2) / 2.0) * $scale}] [expr {($y + ($y1 + $y2) / 2.0) * $scale}]]
    set size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    # the DEF's status too: the pin placer's pins are PLACED, place_pin's
    # FIXED, which the database calls FIRM
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    }
    dict set ports $name 1
    incr count
  }
  dict for {name done} $ports {
    if {!$done} {
      error "floorplan: port $name has no pin in $path"
    }
  }
  puts "floorplan: $count pins placed as in $path"
}

set pins_def [env_optional FLOORPLAN_PINS_DEF]
if {$pins_def ne ""} {
  place_pins_from_def $pins_def
} else {
  set pin_length [expr {round([env_value NOTCH_PIN_LENGTH] * $dbu)}]
  set corner_keepout [expr {round([env_value NOTCH_PIN_KEEPOUT] * $dbu)}]
  place_on_edge $read_ports M6 vertical $notch_x [expr {$notch_y + $corner_keepout}] [expr {$die_height - $corner_keepout}] $pin_length
  place_on_edge $write_ports M5 horizontal $notch_y [expr {$notch_x + $corner_keepout}] [expr {$die_width - $corner_keepout}] $pin_length

  # West and south: keep pins off the edge stretches behind macros, which
  # block M4 there
  set geometry_box [$geometry_ram getBBox]
  set west_exclude "left:[um [expr {[$geometry_box yMin] - $margin}]]-[um $die_height]"
  set south_exclude "bottom:[um [expr {$cluster_west_x - $margin}]]-[um [expr {$cluster_east_x + $regfile_width + $margin}]]"
  set_io_pin_constraint -pin_names $west_ports -region left:*
  set_io_pin_constraint -pin_names $south_ports -region bottom:*
  place_pins -hor_layers [env_value IO_PLACER_H] -ver_layers [env_value IO_PLACER_V] \
    -exclude $west_exclude -exclude $south_exclude
}

# Taps and end caps; rows closer than the halo to a macro are cut
tapcell \
  -distance [env_value TAP_DISTANCE] \
  -tapcell_master [env_value TAP_CELL_NAME] \
  -endcap_master [env_value TAP_CELL_NAME] \
  -halo_width_x [env_value MACRO_ROWS_HALO_X] \
  -halo_width_y [env_value MACRO_ROWS_HALO_Y]

# Record of the sizing
set record [open [file join [env_value RESULTS_DIR] 2_floorplan.json] w]
puts $record "{"
puts $record "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $record "  \"macro_area_um2\": [format %.3f $macro_area],"
puts $record "  \"core_l_area_um2\": [format %.3f $core_l_area],"
puts $record "  \"utilization_pct\": [format %.3f [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]],"
puts $record "  \"die_um\": \[0, 0, [um $die_width], [um $die_height]\],"
puts $record "  \"core_margin_um\": [um $margin],"
puts $record "  \"notch_um\": \[[um $notch_x], [um $notch_y], [um $die_width], [um $die_height]\],"
puts $record "  \"ring_channel_um\": \[[um [expr {$a_east_x - $a_west_x - $ram_width}]], [um $b_channel]\],"
puts $record "  \"cluster_channel_um\": [um [expr {$cluster_east_x - $cluster_west_x - $regfile_width}]]"
puts $record "}"
close $record

save_stage 2_floorplan
