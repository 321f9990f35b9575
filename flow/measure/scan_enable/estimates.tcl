# Placement estimates of one database for the scan-enable study
# (runs/scan-enable-study.rst), into a SPEF file, as the measurement makes
# them (forecast from the extraction rules, case on scan_en and test_mode
# lifted), with the scan-enable leaf nets' layers as STUDY_LAYERS says:
# kept (as the database holds them), free (set_net_routing -reset) or a
# range such as M2-M3. STUDY_KIND lengths writes instead two SPEF files at
# 1 fF/um in one direction alone: the Steiner length of each net, h and v.
source [file join [file dirname [info script]] .. measure_common.tcl]
source [file join [file dirname [info script]] .. .. stages common.tcl]

set database [measure_env STUDY_DATABASE]
set kind [measure_env STUDY_KIND]
set spef [measure_env STUDY_SPEF]
load_database $database SLOW
read_functional_constraints [measure_env STUDY_TREE_BUILT]
unset_case_analysis [get_ports {scan_en test_mode}]

if {$kind eq "lengths"} {
  # The estimate does nothing at zero capacitance: the other direction gets 1e-9.
  set_wire_rc -signal -resistance 0 -h_capacitance 1 -v_capacitance 1e-9
  estimate_parasitics -placement -spef_file ${spef}_h.spef
  set_wire_rc -signal -resistance 0 -h_capacitance 1e-9 -v_capacitance 1
  estimate_parasitics -placement -spef_file ${spef}_v.spef
  exit
}
if {$kind ne "estimate"} {
  error "study: STUDY_KIND is $kind, not lengths or estimate"
}
set layers [measure_env STUDY_LAYERS]
set nets {}
foreach net [scan_enable_leaf_nets] {
  lappend nets [get_nets [$net getName]]
}
switch -- $layers {
  kept {}
  free {
    set_net_routing -reset $nets
  }
  default {
    set_net_routing -layers $layers $nets
  }
}
puts "study: [llength $nets] scan-enable leaf nets, layers $layers"
estimate_parasitics -placement -spef_file $spef
