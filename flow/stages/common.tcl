# Shared by the layout stages: views, loading a stage's database, saving one.

proc env_value {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "layout: variable $name is not set"
  }
  return $default
}

# A setting that may be absent or empty: its value, else "".
proc env_optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc read_physical_views {} {
  read_lef [env_value TECH_LEF]
  foreach lef [concat [env_value SC_LEF] [env_value ADDITIONAL_LEFS]] {
    read_lef $lef
  }
}

proc read_timing_views {} {
  foreach lib [env_value LIB_FILES] {
    read_liberty $lib
  }
}

# Constraint files of a mode, in reading order: a speed grade's parameter
# file (SDC_PARAMETERS, flow/grades/), which sets the Tcl variables that the
# SDC reads, then the SDC named by VARIABLE. The base has no parameter file.
proc sdc_files {variable} {
  set files {}
  if {[info exists ::env(SDC_PARAMETERS)] && $::env(SDC_PARAMETERS) ne ""} {
    lappend files $::env(SDC_PARAMETERS)
  }
  lappend files [env_value $variable]
  return $files
}

# Setup at the slow corner, with the parasitics estimate of the platform
proc read_constraints {} {
  foreach file [sdc_files SDC_FILE] {
    read_sdc $file
  }
  source [file join [env_value PLATFORM_DIR] setRC.tcl]
  set_dont_use [env_value DONT_USE_CELLS]
}

# Placement's estimate: a forecast of extraction from the kit's rules, read
# after the platform's table, which it then replaces in this session alone.
# The rules see each wire's neighbours, where a table has one value a layer
# (flow/platform/README.rst, wire capacitance).
proc use_placement_forecast {} {
  set_extraction_rules_file [env_value PLACE_FORECAST_RULES]
}

proc load_stage {previous} {
  set_thread_count [env_value LAYOUT_THREADS 4]
  read_physical_views
  read_timing_views
  read_db [file join [env_value RESULTS_DIR] $previous.odb]
  read_constraints
}

proc save_stage {name} {
  set results [env_value RESULTS_DIR]
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
}

# Notch of the L in database units, {x_low y_low x_high y_high}, as the
# floorplan stage recorded it on the block
proc notch_box {} {
  set block [ord::get_db_block]
  set box {}
  foreach name {notch_x_low notch_y_low notch_x_high notch_y_high} {
    set property [odb::dbIntProperty_find $block $name]
    if {$property eq "NULL"} {
      error "layout: the database has no $name; run the floorplan stage"
    }
    lappend box [$property getValue]
  }
  return $box
}

# Macros by master name and instance pattern, in index order. Flat names
# keep the hierarchy, such as u_ring.u_ring_ram\[3\].u_macro.
proc macros_of {master_pattern instance_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match $master_pattern [$master getName]] && [regexp $instance_pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  set ordered {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

# Nets of the scan-enable tree that reach its loads: traced from the scan_en
# port through the tree's buffers and inverters, each net that drives
# anything else (scan flops' SE pins, clock gates' test enables).
proc scan_enable_leaf_nets {} {
  set repeaters {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set repeaters [get_name $cell] 1
    }
  }
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "layout: no scan_en port net"
  }
  set leaves {}
  set seen {}
  set frontier [list [$port getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $repeaters [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The scan-enable tree's leaf nets are local and end on scan flops' SE pins,
# which are M2 bars; the router keeps them low, and the placement forecast,
# free to choose, put them higher (runs/scan-enable-study.rst). Their layers
# are set, so that the forecast, the routers and the repairs take the same
# ones; the setting is kept in the database, and nets behind new buffers
# take it over.
proc route_scan_enable_leaves {} {
  set layers [env_value SCAN_ENABLE_LAYERS]
  set nets {}
  foreach net [scan_enable_leaf_nets] {
    lappend nets [get_nets -quiet [$net getName]]
  }
  if {[llength $nets] == 0} {
    error "layout: the scan-enable tree has no leaf net"
  }
  set_net_routing -layers $layers $nets
  puts "layout: [llength $nets] scan-enable leaf nets on $layers"
}
