# Shared by the stages from the clock tree on: modes and corners, constraints
# after the tree, limits, the macros' clock pins, timing summaries, slacks.
source [file join [file dirname [info script]] common.tcl]

# modes and corners
# Sign-off's: both modes at SS, TT and FF. Setup binds at SS, hold at SS and
# FF, clock slew at TT. The macros' typical view serves every corner.
set ::route_corners {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
set ::route_modes {func FUNC_SDC_FILE shift SHIFT_SDC_FILE}

proc route_scenes {} {
  set scenes {}
  foreach {mode sdc} $::route_modes {
    foreach {corner libraries} $::route_corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

proc read_corner_views {} {
  set read {}
  foreach {corner variable} $::route_corners {
    foreach lib [env_value $variable] {
      if {$lib ni $read} {
        read_liberty $lib
        lappend read $lib
      }
    }
  }
}

# Constraints of both modes, with the platform's wire values; clock wires are
# estimated on the layer of the tree's trunks.
proc read_mode_constraints {} {
  foreach {mode variable} $::route_modes {
    foreach file [sdc_files $variable] {
      read_sdc -mode $mode $file
    }
  }
  source [file join [env_value PLATFORM_DIR] setRC.tcl]
  set_wire_rc -clock -layer [env_value CTS_WIRE_LAYER]
  set_dont_use [env_value DONT_USE_CELLS]
}

proc load_route_stage {previous {tree_built 1}} {
  set_thread_count [env_value LAYOUT_THREADS 4]
  read_physical_views
  read_corner_views
  read_db [file join [env_value RESULTS_DIR] $previous.odb]
  set ::clock_tree_built $tree_built
  foreach {mode variable} $::route_modes {
    foreach file [sdc_files $variable] {
      read_sdc -mode $mode $file
    }
    foreach {corner libraries} $::route_corners {
      define_scene ${mode}_$corner -mode $mode -liberty [env_value $libraries]
    }
  }
  read_mode_constraints
  set_mode func
}

# Port budgets count from the mean arrival of the tree, which the SDC finds
# from the parasitics at hand: read it again once they are estimated.
proc reread_constraints {} {
  read_mode_constraints
  set_mode func
}

proc estimate_placed {} {
  estimate_parasitics -placement
  reread_constraints
}

# Slew, capacitance and fanout repair. scan_en and test_mode are constant in
# each mode; their nets then get no parasitics, and the repair leaves them
# alone. Their trees are estimated and repaired with the case analysis lifted
# (estimate: the stage's estimate command, empty where a SPEF is read), then
# the constraints come back.
proc repair_limits {estimate args} {
  foreach {mode variable} $::route_modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  if {[llength $estimate]} {
    {*}$estimate
  }
  repair_design {*}$args
  reread_constraints
}

# macro clock pins
# Clock pins of the SRAM macros, as {instance pin} pairs.
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend found [list $inst $iterm]
      }
    }
  }
  return $found
}

# Timing summary of a stage into NAME_timing.rpt: worst setup and hold, the
# worst checks at each corner, the worst paths, skew and limits.
proc report_stage_timing {name} {
  set file [file join [env_value RESULTS_DIR] ${name}_timing.rpt]
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  foreach scene [route_scenes] {
    set out [open $file a]
    puts $out "\nscene $scene"
    close $out
    report_check_types -scenes $scene -max_delay -min_delay -digits 1 >> $file
  }
  report_clock_skew -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $file
  report_design_area >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}

# Setup and hold slack of every endpoint into NAME_slacks.tsv, in ps, for
# the correlation of each stage's slack with sign-off's.
proc write_endpoint_slacks {name} {
  set out [open [file join [env_value RESULTS_DIR] ${name}_slacks.tsv] w]
  puts $out "endpoint\tsetup_ps\thold_ps"
  set endpoints [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]]
  foreach endpoint $endpoints {
    set setup [get_property $endpoint slack_max]
    set hold [get_property $endpoint slack_min]
    if {$setup eq "INF" && $hold eq "INF"} {
      continue
    }
    if {[get_property -quiet $endpoint is_register_clock] eq "1"} {
      continue
    }
    puts $out "[get_full_name $endpoint]\t$setup\t$hold"
  }
  close $out
}
