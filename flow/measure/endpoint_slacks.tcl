# Setup slack of every timed endpoint of one database at SS, functional mode, in ps.
source [file join [file dirname [info script]] measure_common.tcl]

set database [measure_env MEASURE_DATABASE]
set source [measure_env MEASURE_PARASITICS]
set tree_built [measure_env MEASURE_TREE_BUILT]
set output [measure_env MEASURE_OUTPUT]
load_database $database SLOW
read_functional_constraints $tree_built
load_parasitics $source $tree_built

set out [open_output $output]
puts $out "endpoint\tsetup_slack_ps"
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  # Unconstrained ends report an infinite slack.
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    continue
  }
  incr timed
  puts $out "[get_full_name $pin]\t$slack"
}
close_output $out $output
if {$timed == 0} {
  error "measure: no timed endpoint in $database"
}
report_worst_slack -max
puts "measure: $timed timed endpoints of $database into $output"
