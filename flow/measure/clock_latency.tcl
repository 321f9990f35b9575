# Clock arrival at every register and macro clock pin of a routed database, at one corner.
source [file join [file dirname [info script]] measure_common.tcl]

set database [measure_env MEASURE_DATABASE]
set corner [measure_env MEASURE_CORNER]
set source [measure_env MEASURE_PARASITICS]
set output [measure_env MEASURE_OUTPUT]
load_database $database $corner
read_functional_constraints 1
load_parasitics $source 1

# Insertion delay is nominal: the SDC's on-chip-variation derates are taken off.
unset_timing_derate

set out [open_output $output]
puts $out "clock\tpin\tinsertion_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock_pins -clock $clock]
  if {[llength $sinks] == 0} {
    error "measure: clock $name reaches no register"
  }
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "measure: clock $name does not reach [get_full_name $pin]"
    }
    puts $out "$name\t[get_full_name $pin]\t$arrival"
  }
  puts "measure: clock $name, [llength $sinks] sinks"
}
close_output $out $output
report_clock_latency -digits 1
