# Common to the measurement scripts.

proc measure_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "measure: variable $name is not set"
  }
  return $::env($name)
}

proc readable_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "measure: cannot read $path"
  }
  return $path
}

# Views and the database, with the Liberty files of one corner: SLOW, TYPICAL or FAST.
proc load_database {database corner} {
  set_thread_count [measure_env LAYOUT_THREADS]
  read_lef [readable_file [measure_env TECH_LEF]]
  foreach lef [concat [measure_env SC_LEF] [measure_env ADDITIONAL_LEFS]] {
    read_lef [readable_file $lef]
  }
  foreach lib [measure_env ${corner}_LIB_FILES] {
    read_liberty [readable_file $lib]
  }
  read_db [readable_file $database]
  if {[ord::get_db_block] eq "NULL"} {
    error "measure: $database holds no design"
  }
}

# Functional constraints with the flow's wire values, as the stages read them:
# ideal clocks before the tree, and clock wires on the trunk layer after it.
# Placement forecasts from the extraction rules, read after the table, as the
# placement stage does (MEASURE_FORECAST 1).
proc read_functional_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  # a speed grade's constraint parameters first (SDC_PARAMETERS, flow/grades/)
  if {[info exists ::env(SDC_PARAMETERS)] && $::env(SDC_PARAMETERS) ne ""} {
    read_sdc [readable_file $::env(SDC_PARAMETERS)]
  }
  read_sdc [readable_file [measure_env FUNC_SDC_FILE]]
  source [readable_file [file join [measure_env PLATFORM_DIR] setRC.tcl]]
  if {$tree_built} {
    set_wire_rc -clock -layer [measure_env CTS_WIRE_LAYER]
  }
  if {[measure_forecast]} {
    set_extraction_rules_file [readable_file [measure_env PLACE_FORECAST_RULES]]
  }
}

# Sessions other than placement's leave MEASURE_FORECAST unset: 0.
proc measure_forecast {} {
  set forecast 0
  if {[info exists ::env(MEASURE_FORECAST)] && $::env(MEASURE_FORECAST) ne ""} {
    set forecast $::env(MEASURE_FORECAST)
  }
  if {$forecast ni {0 1}} {
    error "measure: MEASURE_FORECAST is $forecast, not 0 or 1"
  }
  return $forecast
}

# Parasitics: placement, global_routing, or a SPEF file. Port budgets count
# from the tree's mean arrival, which the SDC finds from the parasitics at
# hand, so the constraints are read again once they are in.
proc load_parasitics {source tree_built} {
  switch -- $source {
    placement {
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      read_spef [readable_file $source]
      check_annotation $source
    }
  }
  read_functional_constraints $tree_built
}

# Every driver is annotated from the SPEF, but for those that drive nothing
# (unused input ports and cell outputs), which have no wire; a SPEF of
# another layout leaves nets bare.
proc check_annotation {spef} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
      set listing 1
      continue
    }
    if {[regexp {^Found } $line]} {
      set listing 0
    }
    set name [string trim $line]
    if {$listing && $name ne "" && [drives_something $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "measure: $spef leaves [llength $bare] drivers unannotated, such as [lrange $bare 0 2]"
  }
}

proc drives_something {name} {
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    return 0
  }
  set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  return [expr {$ends > 1}]
}

# Results are written to a file of this process and moved into place only
# when complete, so that two measurements can share an input.
proc open_output {path} {
  file mkdir [file dirname $path]
  return [open $path.[pid].tmp w]
}

proc close_output {channel path} {
  close $channel
  file rename -force $path.[pid].tmp $path
}
