# Trial global route of the placed design: overflow and congestion, most
# of all at the L's inner corner, where both AXI data buses and the ring
# macro pins meet.
source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
source [env_value FASTROUTE_TCL]

set results [env_value RESULTS_DIR]
global_route -allow_congestion -congestion_report_file [file join $results 3_route_trial_congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max > [file join $results 3_route_trial_timing.rpt]
report_tns >> [file join $results 3_route_trial_timing.rpt]
report_worst_slack -max
report_tns

save_stage 3_route_trial
