# Repair after the tree: limits, setup at SS, hold at every corner, with
# port budgets now counted from the tree's mean arrival. Ports were buffered
# at placement.
source [file join [file dirname [info script]] 4_common.tcl]

load_route_stage 4_cts
source [env_value FASTROUTE_TCL]
estimate_placed

# Limits
# Routing adds to what placement estimates: keep a share of each limit in hand.
repair_limits {estimate_parasitics -placement} -slew_margin [env_value CTS_SLEW_MARGIN] -cap_margin [env_value CTS_SLEW_MARGIN]
detailed_placement

# Setup, then hold
# -skip_pin_swap: no cone is rebuilt after placement. The rebuilds took
# paths with slack for area (662 cones in route R6) and split the nets that
# placement's estimate is measured on.
estimate_placed
repair_timing -setup -skip_pin_swap -setup_margin [env_value CTS_SETUP_MARGIN]
repair_timing -hold -hold_margin [env_value CTS_HOLD_MARGIN]
detailed_placement
check_placement -verbose

estimate_placed
report_stage_timing 4_repair

save_stage 4_repair
