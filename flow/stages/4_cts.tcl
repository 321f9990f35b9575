# Clock trees of clk_core and hclk, built on the registers and clock gates;
# the SRAM macros' clock pins then join the register tree's leaves.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 3_place 0
source [env_value FASTROUTE_TCL]
estimate_parasitics -placement

# Macros off the clock
# Left on, the macros get a tree of their own, clocked apart from their
# registers, and hold repair pays for the difference.
set macro_clocks {}
foreach pair [macro_clock_pins] {
  lassign $pair inst iterm
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has an unconnected clock pin"
  }
  lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off their clocks"

# Trees
set_max_transition -clock_path [env_value CTS_MAX_SLEW] [all_clocks]
clock_tree_synthesis \
  -root_buf [env_value CTS_ROOT_BUFFER] \
  -buf_list [env_value CTS_BUFFERS] \
  -sink_clustering_size [env_value CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [env_value CTS_CLUSTER_DIAMETER] \
  -repair_clock_nets

# Buffers, inverters and clock gates of a tree drive clock nets.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A leaf net drives registers alone.
proc is_leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [drives_clock [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && [get_property [lindex $cell 0] is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets of a clock's tree that reach its port through buffers alone, so that
# no gate or inversion lies between: {net driver} pairs.
proc ungated_tree_nets {port_net_name} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set inst $driver
    while {$inst ne "NULL" && [is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      if {[$input getName] eq $port_net_name} {
        lappend found [list $net $driver]
        break
      }
      set inst [net_driver $input]
    }
  }
  return $found
}

# Rising clock arrival at a pin, midway between early and late, at a corner.
proc clock_arrival {pin corner} {
  set text [with_output_to_variable report [list report_arrival -scene $corner $pin]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Macros on the register tree
# Each macro gets a buffer of its own beside its clock pins, on the ungated
# tree net nearby that brings it nearest the registers' mean arrival at SS.
# A buffer's delay is taken as that of the tree's leaf buffers.
estimate_parasitics -placement
set ::clock_tree_built 1
reread_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster [lindex [env_value CTS_BUFFERS] 0]]
set reach [expr {2 * [env_value CTS_CLUSTER_DIAMETER] * $dbu}]
set candidates_of {}
set macros [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]]
foreach inst $macros {
  set pins [lsearch -all -inline -index 0 $macro_clocks $inst]
  set net_name [lindex $pins 0 2]
  if {![dict exists $candidates_of $net_name]} {
    set clock ""
    foreach candidate_clock [all_clocks] {
      if {[get_full_name [get_property $candidate_clock sources]] eq $net_name} {
        set clock [get_name $candidate_clock]
      }
    }
    if {$clock eq ""} {
      error "cts: no clock on the port of $net_name"
    }
    set target [mean_clock_arrival $clock func_slow]
    set candidates {}
    set stages {}
    foreach pair [ungated_tree_nets $net_name] {
      lassign $pair net driver
      set output [get_pins [$driver getName]/Y]
      set arrival [clock_arrival $output func_slow]
      lappend candidates [list $net $driver $arrival]
      if {[is_leaf_net $net]} {
        lappend stages [expr {$arrival - [clock_arrival [get_pins [$driver getName]/A] func_slow]}]
      }
    }
    if {![llength $candidates] || ![llength $stages]} {
      error "cts: no ungated tree net of $net_name"
    }
    set stage [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
    dict set candidates_of $net_name [list $target $stage $candidates]
  }
  lassign [dict get $candidates_of $net_name] target stage candidates

  # The pins lie on one side edge; the buffer stands outside it.
  set box [[$inst findITerm [lindex $pins 0 1]] getBBox]
  set outline [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
    set x [expr {[$outline xMin] - [$macro_buffer getWidth]}]
  } else {
    set x [$outline xMax]
  }

  # Nearest arrival among the nets within reach, else among all
  set best ""
  foreach limit [list $reach inf] {
    foreach candidate $candidates {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      set offset [expr {abs($arrival + $stage - $target)}]
      if {$distance <= $limit && ($best eq "" || $offset < $best_offset)} {
        set best $net
        set best_offset $offset
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }

  set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 1]] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.1f um away, foreseen %.1f ps off the mean" [$inst getName] [$buffer getName] \
    [$best getName] [expr {double($best_distance) / $dbu}] $best_offset]
}
detailed_placement

# Timing with the tree
estimate_placed
foreach inst $macros {
  set pin [lindex [lsearch -all -inline -index 0 $macro_clocks $inst] 0 1]
  set arrival [clock_arrival [get_pins [$inst getName]/$pin] func_slow]
  puts [format "cts: %s clocked %.1f ps from the mean at SS" [$inst getName] [expr {$arrival - [mean_clock_arrival clk_core func_slow]}]]
}
report_clock_latency -digits 1
report_stage_timing 4_cts

save_stage 4_cts
