# Flat timing of the routed block at one corner (VIEW_CORNER), against which
# that corner's Liberty view is read back: 6_final.odb with 6_final.spef,
# that corner's cell libraries alone, and the functional constraints without
# set_driving_cell, as 7_timing_model.tcl writes the view from them.
# Writes readback_flat_CORNER.tsv: for each compared arc its port, clock,
# clock period, port load and the block's figure in ps.
source [file join [file dirname [info script]] 7_readback_common.tcl]

set corner [env_value VIEW_CORNER]
set variables {slow SLOW_LIB_FILES typical TYPICAL_LIB_FILES fast FAST_LIB_FILES}
if {![dict exists $variables $corner]} {
  error "readback: VIEW_CORNER $corner is none of [dict keys $variables]"
}
set results [env_value RESULTS_DIR]
set check "flat $corner"

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
foreach lib [env_value [dict get $variables $corner]] {
  read_liberty $lib
}
read_db [file join $results 6_final.odb]
set ::clock_tree_built 1
read_spef [file join $results 6_final.spef]
read_sdc [readback_file $check func_no_driving_cell.sdc]

# The arcs that a top leans on: of the ports timed on a clock, the one with
# least slack under the block's own budgets. Resets (a set_max_delay bound)
# and the mode pins (constant) have no arc in the model.
set untimed {rst_n hresetn scan_en test_mode}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $untimed} {
    lappend data_inputs $port
  }
}
# each arc: {name kind clock port}
set arcs {}
foreach {name kind clock} {
  setup_core setup clk_core
  hold_core hold clk_core
  out_max_core out_max clk_core
  out_min_core out_min clk_core
  setup_host setup hclk
} {
  set clk [get_clocks $clock]
  switch $kind {
    setup { set end [worst_end $check -from $data_inputs -to $clk -path_delay max] }
    hold { set end [worst_end $check -from $data_inputs -to $clk -path_delay min] }
    out_max { set end [worst_end $check -from $clk -to [all_outputs] -path_delay max] }
    out_min { set end [worst_end $check -from $clk -to [all_outputs] -path_delay min] }
  }
  set pin [get_property $end [expr {$kind in {setup hold} ? "startpoint" : "endpoint"}]]
  lappend arcs [list $name $kind $clock [get_full_name $pin]]
}

# The model's arcs count from the clock's edge at its port, with no clock
# uncertainty (the top adds its own): each compared port's delay is set to 0
# from that edge and the uncertainty to 0, so that the flat slack reads as
# the arc (arc_figure).
set_clock_uncertainty 0 [all_clocks]
foreach arc $arcs {
  lassign $arc name kind clock port
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  } else {
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  }
}

set out [open [file join [readback_dir] readback_flat_$corner.tsv] w]
puts $out "arc\tkind\tclock\tport\tperiod_ps\tload_ff\tblock_ps"
foreach arc $arcs {
  lassign $arc name kind clock port
  set load 0
  if {$kind in {out_max out_min}} {
    # the SDC's set_load, in the library's unit (fF)
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  }
  set figure [arc_figure $check $kind $clock $port]
  puts $out [format "%s\t%s\t%s\t%s\t%g\t%g\t%.2f" $name $kind $clock $port \
    [get_property [get_clocks $clock] period] $load $figure]
  puts [format "readback: flat %s %s %s %s: %.2f ps" $corner $name $clock $port $figure]
}
close $out
