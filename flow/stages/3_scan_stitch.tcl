# Scan stitch by location: chains 0 to 6 on clk_core, chain 7 on hclk.
# Spare flops (3_spares) are stitched like any other, on their domain's chains.
# Each clk_core chain takes a band of equal flop count, runs east along
# its lower half and back west along its upper half, so it starts and ends
# by the west edge where its ports are.
source [file join [file dirname [info script]] common.tcl]

load_stage 3_spares

set block [ord::get_db_block]
set core_chains [env_value SCAN_CHAINS_CORE]
set host_chains [env_value SCAN_CHAINS_HOST]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock
set flops [dict create clk_core {} hclk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    error "scan_stitch: [$inst getName] is clocked from '$root', neither clk_core nor hclk"
  }
  dict lappend flops $root $inst
  dict set clock_of $inst $root
}

# A synchroniser's first stage samples an input port or a flop of the
# other clock, directly or through buffers and inverters; no chain may
# end there.
proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$source getMaster] getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    return [expr {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $inst]}]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# East along the lower half, west along the upper half
proc order_band {insts} {
  set by_y {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend by_y [list $y $x $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
  set ordered {}
  foreach entry [concat $lower $upper] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc split_bands {insts count} {
  set by_y {}
  foreach inst $insts {
    lappend by_y [list [lindex [center $inst] 1] $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set total [llength $by_y]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $by_y $first $last] {
      lappend members [lindex $entry 1]
    }
    lappend bands $members
  }
  return $bands
}

# Move a chain's last flop off a synchroniser's first stage
proc fix_chain_end {chain clock_of} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index] $clock_of]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: every flop of a chain is a synchroniser's first stage"
  }
  if {$index != $last} {
    set flop [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $flop
  }
  return $chain
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

# scan_out was tied low in the RTL: drop the tie logic behind it
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {[llength $inputs] == 1} {
        set net [lindex $inputs 0]
      }
    }
  }
}

proc stitch {chain index} {
  set net [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $flop]
  }
  free_output_port "scan_out\[$index\]"
  [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $net
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clk_core: bands bottom to top go to the chains whose ports sit lowest
set core_indices {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend core_indices [list $index [expr {[port_y "scan_in\[$index\]"] + [port_y "scan_out\[$index\]"]}]]
}
set core_indices [lsort -integer -index 1 $core_indices]
set bands [split_bands [dict get $flops clk_core] $core_chains]
set report {}
foreach band $bands entry $core_indices {
  set index [lindex $entry 0]
  set chain [fix_chain_end [order_band $band] $clock_of]
  stitch $chain $index
  lappend report "chain $index clk_core [llength $chain] flops"
}

# hclk
set bands [split_bands [dict get $flops hclk] $host_chains]
for {set host 0} {$host < $host_chains} {incr host} {
  set index [expr {$core_chains + $host}]
  set chain [fix_chain_end [order_band [lindex $bands $host]] $clock_of]
  stitch $chain $index
  lappend report "chain $index hclk [llength $chain] flops"
}
foreach line $report {
  puts "scan_stitch: $line"
}

save_stage 3_scan_stitch
