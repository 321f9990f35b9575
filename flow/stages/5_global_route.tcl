# Global route with no overflow, then setup and hold repaired on the routes'
# parasitics, and the routes brought up to date.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 4_repair
source [env_value FASTROUTE_TCL]

set results [env_value RESULTS_DIR]
global_route -congestion_report_file [file join $results 5_global_route_congestion.rpt]

# Repair on the routes
estimate_parasitics -global_routing
reread_constraints
report_stage_timing 5_global_route_before_repair
global_route -start_incremental
repair_limits {estimate_parasitics -global_routing} -slew_margin [env_value GRT_SLEW_MARGIN] -cap_margin [env_value GRT_SLEW_MARGIN]
repair_timing -setup -skip_pin_swap -setup_margin [env_value GRT_SETUP_MARGIN]
repair_timing -hold -hold_margin [env_value GRT_HOLD_MARGIN]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $results 5_global_route_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
reread_constraints
report_stage_timing 5_global_route

save_stage 5_global_route
