# Placement with repair: ports buffered, scan_en and other high-fanout nets
# buffered, cells legalised, setup repaired at the slow corner, then timed.
# What this stage's repair can fix, it fixes here, so that later repairs
# split as few of its nets as they can (flow/platform/README.rst).
source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_stitch
source [env_value FASTROUTE_TCL]
use_placement_forecast

# Port buffers
# Sign-off wants a buffer between each switching port and the logic; put
# here, they are in the nets that placement's estimate is measured on.
buffer_ports -inputs -outputs
detailed_placement

# Input ports that now reach their logic through one buffer alone, and that
# buffer's cell: the setup repair below may take such a buffer out as a
# move (sg1066's placement removed rst_n's, and sign-off's port_buffers
# failed), and buffered_inputs_lost puts each one back.
proc buffered_inputs {} {
  set found {}
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 1} {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $loads]]
      if {$cell ne "" && [get_property $cell is_buffer]} {
        lappend found [list [get_full_name $port] [get_name $cell]]
      }
    }
  }
  return $found
}
set port_buffers [buffered_inputs]

# scan_en and test_mode are held by case analysis in the functional SDC,
# and the repair leaves such nets unbuffered: lift the case for the repair
# so that their thousands of loads get a tree. The limits keep the share
# that the tree's repair keeps, so that it has nothing left to split.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin [env_value PLACE_SLEW_MARGIN] -cap_margin [env_value PLACE_SLEW_MARGIN]
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
route_scan_enable_leaves

# Setup is repaired to PLACE_SETUP_MARGIN, the slack that later stages take
# from paths that look met here (flow/platform/README.rst)
estimate_parasitics -placement
repair_timing -setup -setup_margin [env_value PLACE_SETUP_MARGIN]

# Each input port that lost its buffer in the repair gets one again, of the
# cell that buffer_ports gave it; none on the base (release 1.2's layout).
set kept [lmap entry [buffered_inputs] {lindex $entry 0}]
foreach entry $port_buffers {
  lassign $entry port cell
  if {$port ni $kept} {
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects [get_ports $port]]] -buffer_name input_kept
    puts "place: $port lost its buffer in the repair; a $cell put back"
  }
}
detailed_placement
check_placement -verbose

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set results [env_value RESULTS_DIR]
report_worst_slack -max > [file join $results 3_place_timing.rpt]
report_tns >> [file join $results 3_place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> [file join $results 3_place_timing.rpt]
report_worst_slack -max
report_tns

# Supplies of the cells that repair added
global_connect

save_stage 3_place
