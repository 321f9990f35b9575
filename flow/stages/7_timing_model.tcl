# Liberty timing view of the routed block at one corner (VIEW_CORNER: slow,
# typical or fast), in the functional mode, on the final extraction.
# One corner is loaded per session: with several, the fast view took the slow
# corner's clock-to-output and hid hold misses at the top.
# The constraints are read without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
# The view carries the constraints' on-chip-variation derate in every arc, as
# the block's sign-off times it: the writer counts the derate in the setup,
# hold and pulse-width checks but leaves it out of the clock-to-output arcs
# and the clock tree paths, so this stage scales those tables by it.
source [file join [file dirname [info script]] common.tcl]

set corner [env_value VIEW_CORNER]
set variables {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
if {![dict exists $variables $corner]} {
  error "views: VIEW_CORNER $corner is none of [dict keys $variables]"
}

set results [env_value RESULTS_DIR]
set views [env_value VIEWS_DIR [file join $results views]]
file mkdir $views
set design [env_value DESIGN_NAME]

# func.sdc without its driving cells, written beside the views
proc write_driver_free_sdc {source_files sdc} {
  # A grade's parameter file comes first, so that the copy stands alone.
  set lines {}
  foreach source_file $source_files {
    set source [open $source_file]
    lappend lines {*}[split [read $source] "\n"]
    close $source
  }
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "views: no set_driving_cell line found in $source_files; the filter is stale"
  }
  set copy [open $sdc w]
  puts -nonewline $copy [join $kept "\n"]
  close $copy
  return $kept
}

# The derates of the constraints: {early FACTOR late FACTOR objects LIST},
# the design's factors and the object expressions of per-cell derates. The
# scaling below is exact for a design-wide factor on every cell and net;
# any other form of derate stops the stage.
proc constraint_derates {lines} {
  set derates [dict create objects {}]
  foreach line $lines {
    if {![regexp {^\s*set_timing_derate\s+(.*)$} $line -> arguments]} {
      continue
    }
    if {[regexp {\\\s*$} $arguments]} {
      error "views: set_timing_derate continued on a next line: $line"
    }
    set bracket [string first {[} $arguments]
    if {$bracket >= 0} {
      set objects [string range $arguments $bracket end]
      if {![regexp {^\[get_lib_cells\M} $objects]} {
        error "views: derate on objects other than library cells: $line"
      }
      dict lappend derates objects $objects
      continue
    }
    if {[llength $arguments] != 2 || [lindex $arguments 0] ni {-early -late}
        || ![string is double -strict [lindex $arguments 1]]} {
      error "views: derate '$line' is no design-wide -early or -late factor; the model's scaling is stale"
    }
    dict set derates [string range [lindex $arguments 0] 1 end] [lindex $arguments 1]
  }
  foreach kind {early late} {
    if {![dict exists $derates $kind]} {
      error "views: the constraints set no design-wide -$kind derate"
    }
  }
  return $derates
}

# A per-cell derate differs from the design's factor: no clock-to-output path
# may pass such a cell, nor the clock tree (in func.sdc, the SRAM macros,
# which are clock sinks and launch no path to a port).
proc check_cell_derates {expressions} {
  foreach expression $expressions {
    foreach lib_cell [uplevel #0 [list subst $expression]] {
      set cells [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *]
      if {[llength $cells] == 0} {
        continue
      }
      set outputs [get_pins -of_objects $cells -filter {direction == output}]
      set paths [find_timing_paths -through $outputs -to [all_outputs] -path_delay min_max]
      if {[llength $paths]} {
        error "views: a path from [get_name $lib_cell] reaches port [get_full_name [get_property [lindex $paths 0] endpoint]]; its own derate is not the design's"
      }
      # a pin of a clock network has that clock among its clocks
      foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} {
          error "views: [get_full_name $pin] of [get_name $lib_cell] is on a clock tree; its own derate is not the design's"
        }
      }
    }
  }
}

# One value a table entry, each scaled by FACTOR
proc scale_values {line factor} {
  set out ""
  set at 0
  foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
    lassign $range first last
    append out [string range $line $at $first]
    set numbers [split [string range $line [expr {$first + 1}] [expr {$last - 1}]] ,]
    append out [join [lmap value $numbers {format %.2f [expr {[string trim $value] * $factor}]}] ,]
    set at $last
  }
  append out [string range $line $at end]
  return $out
}

# Scales the delay tables (cell_rise, cell_fall) of each clock-to-output arc
# and clock tree path: early groups, which the writer marks with an sdf_cond
# (its header says so), and min_clock_tree_path by the early factor; the
# others by the late one. Transitions are left: a derate scales delays alone.
# Checks are left, as the writer derated them. A timing type of neither kind
# stops the stage. Reads the writer's FILE, writes TARGET; returns the number
# of groups scaled.
proc derate_model {file target early late} {
  set delays {rising_edge falling_edge combinational combinational_rise combinational_fall
    min_clock_tree_path max_clock_tree_path}
  set checks {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
    removal_rising removal_falling min_pulse_width minimum_period}
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  if {![regexp {Early times stand in the groups with an sdf_cond} [join [lrange $lines 0 10] "\n"]]} {
    error "views: $file does not say that early groups have an sdf_cond; the writer changed"
  }
  set out {}
  set group {}
  set depth 0
  set scaled 0
  foreach line $lines {
    if {$depth == 0 && ![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set type ""
    regexp {timing_type\s*:\s*(\w+)} [join $group "\n"] -> type
    if {$type in $checks} {
      lappend out {*}$group
    } elseif {$type in $delays} {
      set early_group [expr {$type eq "min_clock_tree_path" || [regexp {\msdf_cond\s*:} [join $group "\n"]]}]
      set factor [expr {$early_group ? $early : $late}]
      set table ""
      set in_values 0
      foreach member $group {
        if {[regexp {^\s*(\w+)\s*\(} $member -> word] && !$in_values} {
          if {$word eq "values"} {
            set in_values [expr {$table in {cell_rise cell_fall}}]
          } else {
            set table $word
          }
        }
        if {$in_values} {
          set member [scale_values $member $factor]
          if {[regexp {\)\s*;\s*$} $member]} {
            set in_values 0
          }
        }
        lappend out $member
      }
      incr scaled
    } else {
      error "views: timing group of type '$type' in $file is neither a delay nor a check"
    }
    set group {}
  }
  if {$depth != 0} {
    error "views: $file ends inside a timing group"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  return $scaled
}

set sdc [file join $views func_no_driving_cell.sdc]
set derates [constraint_derates [write_driver_free_sdc [sdc_files FUNC_SDC_FILE] $sdc]]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
foreach lib [env_value [dict get $variables $corner]] {
  read_liberty $lib
}
read_db [file join $results 6_final.odb]

set ::clock_tree_built 1
read_spef [file join $results 6_final.spef]
read_sdc $sdc
check_cell_derates [dict get $derates objects]

# The writer's file apart, so that a stop leaves no unscaled view under the
# view's name for make to take as done.
set lib_file [file join $views ${design}_$corner.lib]
set unscaled $lib_file.unscaled
write_timing_model -library_name ${design}_$corner -cell_name $design $unscaled
set scaled [derate_model $unscaled $lib_file [dict get $derates early] [dict get $derates late]]
file delete $unscaled
puts [format "views: %s: %d delay groups derated, early %s, late %s" \
  [file tail $lib_file] $scaled [dict get $derates early] [dict get $derates late]]
