# Repair after the tree: limits, setup at SS, hold at every corner, with
# port budgets now counted from the tree's mean arrival.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 4_cts
source [env_value FASTROUTE_TCL]
estimate_placed

# Port buffers
# Sign-off wants a buffer between each switching port and the logic.
buffer_ports -inputs -outputs
detailed_placement

# Limits
# Routing adds to what placement estimates: keep a share of each limit in hand.
repair_limits {estimate_parasitics -placement} -slew_margin [env_value CTS_SLEW_MARGIN] -cap_margin [env_value CTS_SLEW_MARGIN]
detailed_placement

# Setup, then hold
estimate_placed
repair_timing -setup -setup_margin [env_value CTS_SETUP_MARGIN]
repair_timing -hold -hold_margin [env_value CTS_HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_placed
report_stage_timing 4_repair

save_stage 4_repair
