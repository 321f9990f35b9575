# Metal-only ECO, apply: the base's final database takes the delta by
# reconnecting spare cells from the spare list. No cell is added, removed,
# moved or resized, and no repair, placement or fill step runs. Each cell of
# the mapped delta becomes the nearest free spare of its master; new
# registers become spare flops of their domain (already on its tree and
# chain); the ties of every spare used are cut. A hold miss at FF on an
# endpoint the ECO feeds gets spare delay buffers in front of it. Every net
# whose pins changed keeps its wires; the pins each net lost are listed for
# the cut (eco_wires.py), which frees them below the upper masks.
# Reads ECO_BASE_DIR (its 6_final.odb), ECO_SPARE_LIST, ECO_DELTA (cells of
# delta_cells.py) and ECO_NETMAP, each a list with one entry per change
# order, applied in order, each near its own registers; writes into ECO_DIR:
# eco_apply.odb and .def,
# eco_changed_nets.txt, eco_lost_pins.txt, eco_spares_used.txt,
# eco_spares_unused.csv.
source [file join [file dirname [info script]] 4_common.tcl]
source [file join [file dirname [info script]] spares.tcl]

set eco_dir [env_value ECO_DIR]
set ::env(RESULTS_DIR) [env_value ECO_BASE_DIR]
load_route_stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inputs
set spares [read_spare_list [env_value ECO_SPARE_LIST]]
set delta_files [env_value ECO_DELTA]
set netmap_files [env_value ECO_NETMAP]
if {[llength $delta_files] != [llength $netmap_files]} {
  error "eco_apply: [llength $delta_files] deltas against [llength $netmap_files] net maps"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_apply: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port's net after its buffers: followed while a buffer is its only
# load, so that the ECO's gates sit behind the port buffer as the logic does.
proc buffered_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_apply: no port net $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst Y]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare pools: free spares by master (combinational) and by domain (flops)
set free {}
foreach entry $spares {
  lassign $entry name master island role domain x y
  if {$role in $::spare_tie_roles} {
    continue
  }
  set key [expr {$role in $::spare_flop_roles ? "flop $domain" : $master}]
  dict lappend free $key $name
}
set used {}

proc take_spare {key target purpose} {
  global free used
  if {![dict exists $free $key] || [llength [dict get $free $key]] == 0} {
    error "eco_apply: no free spare for $key ($purpose)"
  }
  set best ""
  foreach name [dict get $free $key] {
    lassign [centre [find_inst $name]] x y
    set distance [expr {hypot($x - [lindex $target 0], $y - [lindex $target 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict set free $key [lsearch -all -inline -exact -not [dict get $free $key] $best]
  dict set used $best $purpose
  puts [format "eco_apply: %s on %s, %.1f um from its target" $purpose $best \
    [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [find_inst $best]
}

# Changed nets: every net whose pins changed. All keep their wires: a net
# that lost a pin has that pin's branch cut after this step (eco_wires.py),
# and the router adds the branches to new pins, so that upper-layer wiring
# and its masks stay as they were. Each lost pin is recorded before it is
# disconnected.
set changed {}
set lost_pins {}
proc mark_changed {net} {
  dict set ::changed [$net getName] 1
}
proc mark_lost {net iterm} {
  mark_changed $net
  lappend ::lost_pins [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# A spare's ties are cut: its inputs leave the island's tie nets, whose
# wiring then changes too. dont_touch is lifted from the cell and the nets.
proc cut_ties {inst} {
  $inst setDoNotTouch 0
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {_tie(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 0
      mark_lost $net $iterm
      $iterm disconnect
    }
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net_name "eco_[string map {[ _ ] _ . _ $ _} $name]"
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco_apply: net $net_name exists"
  }
  return [odb::dbNet_create $block $net_name]
}

# Each change order in turn: its delta's cells and its net map. Inner nets
# take the change order's name (its net map's file name up to '_').
proc delta_db_net {name} {
  if {![dict exists $::delta_net $name]} {
    dict set ::delta_net $name [new_net "$::group$name"]
  }
  return [dict get $::delta_net $name]
}
set registers {}
set all_netmap {}
foreach delta_file $delta_files netmap_file $netmap_files {
  set group [lindex [split [file tail $netmap_file] _] 0]
  set cell_master {}
  set cell_pins {}
  set file [open $delta_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line cell master pin net
    dict set cell_master $cell $master
    dict lappend cell_pins $cell [list $pin $net]
  }
  close $file
  set netmap {}
  set file [open $netmap_file]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend netmap [list {*}$line]
  }
  close $file
  lappend all_netmap {*}$netmap

  # base objects, resolved before any change
  set base_net {}
  set anchor_points {}
  foreach entry $netmap {
    lassign $entry port kind object domain
    switch -- $kind {
      qn {
        set inst [find_inst $object]
        dict set base_net $port [pin_net $inst QN]
        lappend anchor_points [centre $inst]
      }
      d {
        set inst [find_inst $object]
        dict set base_net $port [pin_net $inst D]
        lappend anchor_points [centre $inst]
      }
      port {
        dict set base_net $port [buffered_port_net $object]
      }
      setd {
        lappend anchor_points [centre [find_inst $object]]
      }
      newqn - newd {
        if {$domain eq ""} {
          error "eco_apply: $port ($kind $object) names no domain"
        }
      }
      default {
        error "eco_apply: $port has kind '$kind', not qn, d, port, newqn, newd or setd"
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point $anchor_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set anchor [list [expr {$sum_x / [llength $anchor_points]}] [expr {$sum_y / [llength $anchor_points]}]]
  puts [format "eco_apply: %s anchor at %.2f %.2f um, centre of %d base registers" $group \
    [expr {double([lindex $anchor 0]) / $dbu}] [expr {double([lindex $anchor 1]) / $dbu}] [llength $anchor_points]]

  # new registers on spare flops of their domain
  foreach entry $netmap {
    lassign $entry port kind object domain
    if {$kind in {newqn newd} && ![dict exists $registers $object]} {
      set flop [take_spare "flop $domain" $anchor "register $object"]
      cut_ties $flop
      dict set registers $object $flop
    }
  }
  foreach entry $netmap {
    lassign $entry port kind object domain
    if {$kind eq "newqn"} {
      dict set base_net $port [pin_net [dict get $registers $object] QN]
    }
  }

  # nets of the delta: inputs are base nets, outputs and inner nets are new
  set delta_net $base_net
  foreach entry $netmap {
    lassign $entry port kind object domain
    if {$kind in {newd setd}} {
      dict set delta_net $port [new_net $port]
    }
  }

  # Where each cell goes. anchor: every cell near the change order's anchor.
  # pins: a cell that reads or drives base registers goes to the centre of
  # those registers, so that a register far from the others drives a short
  # branch to a spare beside it rather than a long one to the anchor, and
  # the delta's own nets cross the distance; a cell on inner nets alone
  # stays at the anchor.
  set port_points {}
  foreach entry $netmap {
    lassign $entry port kind object domain
    if {$kind in {qn d setd}} {
      dict set port_points $port [centre [find_inst $object]]
    }
  }
  proc cell_target {pins} {
    if {[env_value ECO_CELL_PLACEMENT] eq "anchor"} {
      return $::anchor
    }
    set points {}
    foreach pair $pins {
      set name [lindex $pair 1]
      if {[dict exists $::port_points $name]} {
        lappend points [dict get $::port_points $name]
      }
    }
    if {[llength $points] == 0} {
      return $::anchor
    }
    set sum_x 0
    set sum_y 0
    foreach point [lsort -unique $points] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength [lsort -unique $points]]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  if {[env_value ECO_CELL_PLACEMENT] ni {anchor pins}} {
    error "eco_apply: ECO_CELL_PLACEMENT is '[env_value ECO_CELL_PLACEMENT]', not anchor or pins"
  }

  # cells on spares, in name order, each the nearest free one of its master
  foreach cell [lsort [dict keys $cell_master]] {
    set master [dict get $cell_master $cell]
    set inst [take_spare $master [cell_target [dict get $cell_pins $cell]] "cell $group$cell"]
    cut_ties $inst
    foreach pair [dict get $cell_pins $cell] {
      lassign $pair pin name
      set net [delta_db_net $name]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco_apply: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin for $cell"
      }
      if {[$iterm getNet] ne "NULL"} {
        mark_lost [$iterm getNet] $iterm
        $iterm disconnect
      }
      $iterm connect $net
      mark_changed $net
    }
  }

  # registers: new ones take their D from the delta, widened ones move their D
  foreach entry $netmap {
    lassign $entry port kind object domain
    switch -- $kind {
      newd {
        set iterm [[dict get $registers $object] findITerm D]
        $iterm connect [dict get $delta_net $port]
        mark_changed [dict get $delta_net $port]
      }
      setd {
        set iterm [[find_inst $object] findITerm D]
        mark_lost [$iterm getNet] $iterm
        $iterm disconnect
        $iterm connect [dict get $delta_net $port]
        mark_changed [dict get $delta_net $port]
      }
      qn - d - port - newqn {
        mark_changed [dict get $delta_net $port]
      }
    }
  }
}

# Hold at FF on the endpoints that the ECO feeds, on placement estimates:
# each miss under ECO_HOLD_RESERVE gets the nearest free spare delay buffer
# in front of its D pin, and is timed again.
proc hold_slack {pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] slack_min]
}
set endpoints {}
foreach entry $all_netmap {
  lassign $entry port kind object domain
  if {$kind eq "newd"} {
    lappend endpoints "[[dict get $registers $object] getName]/D"
  } elseif {$kind eq "setd"} {
    lappend endpoints "$object/D"
  }
}
set endpoints [lsort -unique $endpoints]
set reserve [env_value ECO_HOLD_RESERVE]
set delay_buffers 0
foreach endpoint $endpoints {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set slack [hold_slack $endpoint]
    puts [format "eco_apply: hold at %s %.1f ps (round %d)" $endpoint $slack $round]
    if {$slack >= $reserve} {
      break
    }
    set inst_name [file dirname $endpoint]
    set target [centre [find_inst $inst_name]]
    set buffer [take_spare BUFx2_ASAP7_75t_R $target "delay for $endpoint"]
    cut_ties $buffer
    set iterm [[find_inst $inst_name] findITerm D]
    set net [$iterm getNet]
    set fresh [new_net "eco1_hold_[incr delay_buffers]"]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $fresh
    [$buffer findITerm Y] connect $fresh
    mark_lost $net $iterm
    mark_changed $fresh
  }
}

# the lost pins, for the cut
set file [open [file join $eco_dir eco_lost_pins.txt] w]
puts $file "# net instance pin: a pin that the net lost, written by eco_apply.tcl"
foreach entry [lsort -unique $lost_pins] {
  puts $file [join $entry " "]
}
close $file
set lost_nets [lsort -unique [lmap entry $lost_pins {lindex $entry 0}]]

set file [open [file join $eco_dir eco_changed_nets.txt] w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open [file join $eco_dir eco_spares_used.txt] w]
foreach name [lsort [dict keys $used]] {
  set inst [find_inst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $used $name]]
}
close $file
# spares left unused, in the spare list's form (equivalence drops these)
set unused {}
foreach entry $spares {
  if {![dict exists $used [lindex $entry 0]]} {
    lappend unused $entry
  }
}
write_spare_list [file join $eco_dir eco_spares_unused.csv] $unused
puts "eco_apply: [dict size $used] spares used ([dict size $registers] flops, $delay_buffers delay buffers), [dict size $changed] nets changed, [llength $lost_nets] of them lost [llength [lsort -unique $lost_pins]] pins"

# The floorplan's properties on the block (the notch), which a DEF does not
# carry, for the final stage to set again
set file [open [file join $eco_dir eco_block_properties.txt] w]
foreach name {notch_x_low notch_y_low notch_x_high notch_y_high} {
  set property [odb::dbIntProperty_find $block $name]
  if {$property eq "NULL"} {
    error "eco_apply: the base has no block property $name"
  }
  puts $file "$name [$property getValue]"
}
close $file

write_db [file join $eco_dir eco_apply.odb]
write_def [file join $eco_dir eco_apply.def]
