# Spare islands: the kit, the spare list and the check of a later database
# against it. Sourced by 3_spares.tcl and spare_check.tcl, after common.tcl.
# Each island is two abutted rows of spare cells; every spare cell is named
# SPARE_PREFIX + island + role + index, so that the list and an ECO find them
# by query.

# Kit of one island row: {role master count tie} per entry, from a variable
# of role:master:count:tie words. tie is hi or lo (the island's tie that drives
# every input but a flop's clock, SE and SI), or - for the ties themselves.
proc spare_kit {variable} {
  set kit {}
  foreach word [env_value $variable] {
    set fields [split $word :]
    if {[llength $fields] != 4} {
      error "spares: $variable entry '$word' is not role:master:count:tie"
    }
    lassign $fields role master count tie
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
      error "spares: $variable names no cell $master"
    }
    if {$tie ni {hi lo -}} {
      error "spares: $variable entry '$word' ties to '$tie', not hi, lo or -"
    }
    lappend kit [list $role $master $count $tie]
  }
  return $kit
}

# Roles that are registers, and the tie roles
set ::spare_flop_roles {sdff}
set ::spare_tie_roles {tiehi tielo}

proc spare_name {island role index} {
  return [format "%si%02d_%s%d" [env_value SPARE_PREFIX] $island $role $index]
}

proc spare_tie_net_name {island level} {
  return [format "%si%02d_tie%s" [env_value SPARE_PREFIX] $island $level]
}

# Spare list: one line a cell, written by the spare stage into the build.
set ::spare_list_header "name,master,island,role,domain,x_dbu,y_dbu,orient"

proc write_spare_list {path entries} {
  set file [open $path w]
  puts $file $::spare_list_header
  foreach entry $entries {
    puts $file [join $entry ,]
  }
  close $file
}

proc read_spare_list {path} {
  if {![file exists $path]} {
    error "spares: no spare list $path"
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[lindex $lines 0] ne $::spare_list_header} {
    error "spares: $path does not start with '$::spare_list_header'"
  }
  set entries {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    if {[llength $fields] != 8} {
      error "spares: unparsed line in $path: $line"
    }
    lappend entries $fields
  }
  if {[llength $entries] == 0} {
    error "spares: $path lists no spare"
  }
  return $entries
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater_master {name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $name]
}

# Source of a net through buffers and inverters: {port NAME}, {pin INST PIN},
# or {none}.
proc repeated_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return {none}
    }
    set inst [$driver getInst]
    if {[is_repeater_master [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list pin [$inst getName] [[$driver getMTerm] getName]]
  }
  return {none}
}

# Loads of a net through buffers and inverters: {port NAME} and
# {pin INST PIN} entries.
proc repeated_loads {net} {
  set loads {}
  set frontier [list $net]
  set seen {}
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater_master [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend frontier [$output getNet]
        }
        continue
      }
      lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend found $iterm
  }
  return $found
}

# Faults of one listed spare in the present database: missing, resized,
# moved, or connected to anything but its island's ties, its domain's clock
# (through the tree's buffers, no gate), scan_en and its chain.
proc spare_faults {entry} {
  lassign $entry name master island role domain x y orient
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return [list "$name: missing"]
  }
  set faults {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend faults "$name: resized to [[$inst getMaster] getName] from $master"
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    lappend faults "$name: moved to $at_x $at_y [$inst getOrient] from $x $y $orient"
  }
  set island_prefix [format "%si%02d_" [env_value SPARE_PREFIX] $island]
  set ties [list [spare_tie_net_name $island hi] [spare_tie_net_name $island lo]]
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$role in $::spare_tie_roles} {
      # a tie drives its island's spares alone
      if {$net eq "NULL"} {
        lappend faults "$name/$pin: tie output open"
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && ![string match ${island_prefix}* [[$other getInst] getName]]} {
          lappend faults "$name/$pin: drives [[$other getInst] getName], outside its island"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend faults "$name/$pin: drives a port"
      }
    } elseif {$role in $::spare_flop_roles} {
      switch -- $pin {
        CLK {
          set source [expr {$net eq "NULL" ? {none} : [repeated_source $net]}]
          if {$source ne [list port $domain]} {
            lappend faults "$name/CLK: from $source, not $domain through buffers alone"
          }
        }
        SE {
          set source [expr {$net eq "NULL" ? {none} : [repeated_source $net]}]
          if {$source ne {port scan_en}} {
            lappend faults "$name/SE: from $source, not scan_en"
          }
        }
        D {
          if {$net_name ni $ties} {
            lappend faults "$name/D: on '$net_name', not its island's tie"
          }
        }
        SI {
          set source [expr {$net eq "NULL" ? {none} : [repeated_source $net]}]
          if {!([lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]) &&
              !([lindex $source 0] eq "pin" && [lindex $source 2] eq "QN" &&
                [string match SDF* [[[$block findInst [lindex $source 1]] getMaster] getName]])} {
            lappend faults "$name/SI: from $source, not a chain"
          }
        }
        QN {
          set loads [expr {$net eq "NULL" ? {} : [repeated_loads $net]}]
          if {[llength $loads] == 0} {
            lappend faults "$name/QN: drives no chain"
          }
          foreach load $loads {
            if {!([lindex $load 0] eq "port" && [string match scan_out* [lindex $load 1]]) &&
                !([lindex $load 0] eq "pin" && [lindex $load 2] eq "SI")} {
              lappend faults "$name/QN: drives $load, not a chain"
            }
          }
        }
        default {
          if {$net ne "NULL"} {
            lappend faults "$name/$pin: on $net_name"
          }
        }
      }
    } else {
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend faults "$name/$pin: output drives $net_name"
        }
      } elseif {$net_name ni $ties} {
        lappend faults "$name/$pin: on '$net_name', not its island's tie"
      }
    }
  }
  if {$role ni $::spare_flop_roles && ![$inst isDoNotTouch]} {
    lappend faults "$name: dont_touch lost"
  }
  return $faults
}

# Island centres by role, for the reach: {role domain} -> list of {x y}
proc island_centres {entries} {
  set boxes {}
  foreach entry $entries {
    lassign $entry name master island role domain x y orient
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  foreach entry $entries {
    lassign $entry name master island role domain
    if {![dict exists $boxes $island]} {
      continue
    }
    lassign [dict get $boxes $island] x0 y0 x1 y1
    set key [expr {$role in $::spare_flop_roles ? "$role $domain" : "$role -"}]
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {![dict exists $centres $key] || $centre ni [dict get $centres $key]} {
      dict lappend centres $key $centre
    }
  }
  return $centres
}

# Clock port behind a clock pin, through clock gates and buffers
proc spare_clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater_master $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Reach: for each spare role, the largest distance from a register of the
# design to the centre of the nearest island that holds that role (spare
# flops: of the register's own clock domain). Roles held by the same islands
# are computed once. Lines of {role domain registers reach_um register}.
proc spare_reach {entries} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [env_value SPARE_PREFIX]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match ${prefix}* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend registers [list [$inst getName] [spare_clock_root [$inst findITerm CLK]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres [island_centres $entries]
  set done {}
  set lines {}
  foreach key [lsort [dict keys $centres]] {
    lassign $key role domain
    set points [dict get $centres $key]
    set group "$domain [lsort $points]"
    if {[dict exists $done $group]} {
      lassign [dict get $done $group] count worst worst_name
    } else {
      set worst 0
      set worst_name ""
      set count 0
      foreach register $registers {
        lassign $register name clock x y
        if {$domain ne "-" && $clock ne $domain} {
          continue
        }
        incr count
        set best inf
        foreach point $points {
          set dx [expr {[lindex $point 0] - $x}]
          set dy [expr {[lindex $point 1] - $y}]
          set distance [expr {$dx * $dx + $dy * $dy}]
          if {$distance < $best} {
            set best $distance
          }
        }
        if {$best > $worst} {
          set worst $best
          set worst_name $name
        }
      }
      dict set done $group [list $count $worst $worst_name]
    }
    lappend lines [list $role $domain $count [format %.1f [expr {sqrt($worst) / $dbu}]] $worst_name]
  }
  return $lines
}

# The whole check: faults of every listed spare, and spares that the list
# lacks. Writes REPORT with the faults, the counts and the reach; returns the
# number of faults.
proc check_spares {list_path report_path {used_path ""}} {
  set entries [read_spare_list $list_path]
  # spares that an ECO used (first word of each line): no longer spares, and
  # proven by the ECO's own checks
  set used {}
  if {$used_path ne ""} {
    set file [open $used_path]
    foreach line [split [string trim [read $file]] \n] {
      dict set used [lindex $line 0] 1
    }
    close $file
  }
  set block [ord::get_db_block]
  set prefix [env_value SPARE_PREFIX]
  set faults {}
  set listed {}
  foreach entry $entries {
    dict set listed [lindex $entry 0] 1
    lappend faults {*}[spare_faults $entry]
  }
  set area 0
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {![dict exists $listed [$inst getName]]} {
        lappend faults "[$inst getName]: spare not in the list"
      }
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set islands [llength [lsort -unique [lmap entry $entries {lindex $entry 2}]]]
  set file [open $report_path w]
  puts $file "spare check: [llength $entries] listed spares in $islands islands, [format %.2f [expr {$area / $dbu / $dbu}]] um2 found, [dict size $used] used by an ECO"
  puts $file "reach (role, domain, registers, largest distance to the nearest island with the role in um, register):"
  foreach line [spare_reach $entries] {
    puts $file "  [join $line { }]"
  }
  foreach fault $faults {
    puts $file "FAULT $fault"
  }
  puts $file "spare check: [llength $faults] faults"
  close $file
  return [llength $faults]
}
