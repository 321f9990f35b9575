# Liberty timing view of the routed block at one corner (VIEW_CORNER: slow,
# typical or fast), in the functional mode, on the final extraction.
# One corner is loaded per session: with several, the fast view took the slow
# corner's clock-to-output and hid hold misses at the top.
# The constraints are read without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
source [file join [file dirname [info script]] common.tcl]

set corner [env_value VIEW_CORNER]
set variables {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
if {![dict exists $variables $corner]} {
  error "views: VIEW_CORNER $corner is none of [dict keys $variables]"
}

set results [env_value RESULTS_DIR]
set views [file join $results views]
file mkdir $views
set design [env_value DESIGN_NAME]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
foreach lib [env_value [dict get $variables $corner]] {
  read_liberty $lib
}
read_db [file join $results 6_final.odb]

# func.sdc without its driving cells, written beside the views
set source [open [env_value FUNC_SDC_FILE]]
set lines [split [read $source] "\n"]
close $source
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
  error "views: no set_driving_cell line found in [env_value FUNC_SDC_FILE]; the filter is stale"
}
set sdc [file join $views func_no_driving_cell.sdc]
set copy [open $sdc w]
puts -nonewline $copy [join $kept "\n"]
close $copy

set ::clock_tree_built 1
read_spef [file join $results 6_final.spef]
read_sdc $sdc

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $views ${design}_$corner.lib]
