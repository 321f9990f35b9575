# Endpoint slacks of a saved stage into STAGE_slacks.tsv, timed as that stage
# times them, for route_correlation.py.
# Variables: SLACK_STAGE (3_place, 4_repair, 5_global_route or 6_final)
source [file join [file dirname [info script]] .. stages 4_common.tcl]

set stage [env_value SLACK_STAGE]
switch -- $stage {
  3_place {
    load_route_stage $stage 0
    source [env_value FASTROUTE_TCL]
    estimate_parasitics -placement
  }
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
    error "endpoint_slacks: no timing for stage $stage"
  }
}
write_endpoint_slacks $stage
