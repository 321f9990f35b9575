# Worst setup paths of a saved stage, timed as that stage times them, for
# reading where closure loses its slack: the router's own attribution of
# each near endpoint (logic, wire, skew) and the worst paths in full, which
# worst_paths.py sums up (hold buffers on the path, clock skew, kind of end).
# Variables: WORST_STAGE (4_repair, 5_global_route or 6_final), WORST_DIR,
# WORST_SLACK (ps: endpoints under it are listed), WORST_COUNT (paths).
source [file join [file dirname [info script]] .. stages 4_common.tcl]

set stage [env_value WORST_STAGE]
switch -- $stage {
  4_repair {
    load_route_stage $stage
    source [env_value FASTROUTE_TCL]
    estimate_placed
  }
  5_global_route {
    load_route_stage $stage
    source [env_value FASTROUTE_TCL]
    estimate_parasitics -global_routing
    reread_constraints
  }
  6_final {
    load_route_stage $stage
    read_spef [file join [env_value RESULTS_DIR] 6_final.spef]
    reread_constraints
  }
  default {
    error "worst_paths: no timing for stage $stage"
  }
}

set folder [env_value WORST_DIR]
file mkdir $folder
# functional setup at SS, where setup binds
report_failing_paths -format tsv -bits -slack_max [env_value WORST_SLACK] -scene func_slow \
  -file [file join $folder ${stage}_near.tsv]
report_checks -path_delay max -scenes func_slow -group_path_count [env_value WORST_COUNT] -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout} -digits 1 > [file join $folder ${stage}_setup.rpt]
# hold at FF and SS in both modes, the worst of each
foreach scene {func_fast func_slow shift_fast shift_slow} {
  report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -fields {fanout} -digits 1 > [file join $folder ${stage}_hold_$scene.rpt]
}
puts "worst_paths: $stage into $folder"
