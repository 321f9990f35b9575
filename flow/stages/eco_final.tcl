# Metal-only ECO, final: the spliced DEF read back, its wiring and rules
# checked, and written as the ECO's final database, netlist and extraction,
# named as the base's final stage names them so that the view stages serve
# it unchanged. Timed at every corner in both modes. Reads ECO_FINAL_DEF;
# writes into RESULTS_DIR (the ECO's folder): 6_final.odb, 6_final.v,
# 6_final.spef, 6_final_timing.rpt, eco_final_drc.rpt.
source [file join [file dirname [info script]] 4_common.tcl]

set results [env_value RESULTS_DIR]
set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_corner_views
read_def [env_value ECO_FINAL_DEF]
set ::clock_tree_built 1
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

# Opens by metal alone, and the router's rules on the whole layout
set opens [check_wiring]
drt::check_drc -output_file [file join $results eco_final_drc.rpt]
set markers 0
if {[file exists [file join $results eco_final_drc.rpt]]} {
  set file [open [file join $results eco_final_drc.rpt]]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco_final: $opens wiring faults, $markers rule markers"
if {$opens > 0 || $markers > 0} {
  error "eco_final: the spliced layout has $opens wiring faults and $markers rule markers"
}

# Antenna report of the router for each net that keeps stubs of a cut
# branch (sign-off has no antenna check on this kit); the count is recorded,
# the ratios read from the report.
set stub_nets {}
set file [open [env_value ECO_STUBS]]
foreach line [split [read $file] \n] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend stub_nets [lindex $line 0]
  }
}
close $file
set report [open [file join $results eco_final_antenna.rpt] w]
set antenna_total 0
foreach name [lsort -unique $stub_nets] {
  set part [file join $results eco_antenna_net.rpt]
  file delete $part
  set count [check_antennas -verbose -net $name -report_file $part]
  incr antenna_total $count
  puts $report "net $name: $count antenna violations"
  if {[file exists $part]} {
    set in [open $part]
    puts $report [read $in]
    close $in
    file delete $part
  } else {
    puts $report "(no report written)"
  }
}
close $report
puts "eco_final: [llength [lsort -unique $stub_nets]] nets with stubs, $antenna_total antenna violations"

# DEF carries no dont_touch: the spares left unused, and their tie nets,
# get it back as the base had it, so that a later ECO starts alike
set kept 0
set file [open [env_value ECO_UNUSED_SPARES]]
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line ,] name master island role
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_final: unused spare $name is missing"
  }
  if {$role ni {sdff}} {
    $inst setDoNotTouch 1
    incr kept
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {_tie(hi|lo)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
close $file
puts "eco_final: dont_touch on $kept unused spares and their tie nets"

# the floorplan's block properties of the base (eco_apply.tcl)
set file [open [file join $results eco_block_properties.txt]]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name value
  odb::dbIntProperty_create [ord::get_db_block] $name $value
}
close $file

write_db [file join $results 6_final.odb]
write_verilog [file join $results 6_final.v]

extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [file join $results 6_final.spef]
read_spef [file join $results 6_final.spef]
reread_constraints
report_stage_timing 6_final
