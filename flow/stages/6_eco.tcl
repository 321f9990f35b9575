# ECO on the routed database: setup and hold left on extracted parasitics
# are repaired, and only the nets that the repair touched are routed again.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 5_route
source [env_value FASTROUTE_TCL]

set results [env_value RESULTS_DIR]
read_spef [file join $results 5_route.spef]
reread_constraints

global_route -start_incremental
repair_limits {}
repair_timing -setup -skip_pin_swap -setup_margin [env_value ECO_SETUP_MARGIN]
repair_timing -hold -hold_margin [env_value ECO_HOLD_MARGIN]
detailed_placement
global_route -end_incremental
detailed_route \
  -output_drc [file join $results 6_eco_drc.rpt] \
  -bottom_routing_layer [env_value MIN_ROUTING_LAYER] \
  -top_routing_layer [env_value MAX_ROUTING_LAYER] \
  -droute_end_iter [env_value DETAILED_ROUTE_ITERATIONS] \
  -verbose 1

# Saved before extraction, which drops the router's patches
save_stage 6_eco

extract_parasitics -ext_model_file [env_value RCX_RULES]
write_spef [file join $results 6_eco.spef]
read_spef [file join $results 6_eco.spef]
reread_constraints
report_stage_timing 6_eco
