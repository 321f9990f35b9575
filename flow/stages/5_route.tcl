# Detailed route on the global routes' guides, to no violation, then
# extracted timing for the ECO.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 5_global_route
source [env_value FASTROUTE_TCL]

set results [env_value RESULTS_DIR]
detailed_route \
  -output_drc [file join $results 5_route_drc.rpt] \
  -bottom_routing_layer [env_value MIN_ROUTING_LAYER] \
  -top_routing_layer [env_value MAX_ROUTING_LAYER] \
  -droute_end_iter [env_value DETAILED_ROUTE_ITERATIONS] \
  -verbose 1

# The router's checker, afresh
drt::check_drc -output_file [file join $results 5_route_check_drc.rpt]

# Saved before extraction, which drops the router's patches
save_stage 5_route

# Extracted timing, for the ECO
extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [file join $results 5_route.spef]
read_spef [file join $results 5_route.spef]
reread_constraints
report_stage_timing 5_route
