# The flow's parasitics estimate of one stage's database, into a SPEF file.
source [file join [file dirname [info script]] measure_common.tcl]

set database [measure_env MEASURE_DATABASE]
set source [measure_env MEASURE_PARASITICS]
set tree_built [measure_env MEASURE_TREE_BUILT]
set spef [measure_env MEASURE_SPEF]
if {$source ni {placement global_routing}} {
  error "measure: MEASURE_PARASITICS is $source, not placement or global_routing"
}
load_database $database SLOW
read_functional_constraints $tree_built
# scan_en and test_mode are constant in the functional mode, and an estimate
# gives constant nets no parasitics: lift the case, as the stages' repairs
# do, so that the scan-enable tree is estimated too.
unset_case_analysis [get_ports {scan_en test_mode}]

file mkdir [file dirname $spef]
estimate_parasitics -$source -spef_file $spef.[pid].tmp
file rename -force $spef.[pid].tmp $spef
puts "measure: $source estimate of $database in $spef"
