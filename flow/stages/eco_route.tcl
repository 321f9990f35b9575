# Metal-only ECO, routing in a scratch session: the scratch DEF of eco_def.py
# holds every net but the changed ones as special wires, which the router
# neither routes nor moves; the changed nets are routed around them. Read
# from the DEF: the router's database of a routed block, loaded whole, lets
# it move neighbours. Reads ECO_SCRATCH_DEF; writes ECO_ROUTED_DEF.
source [file join [file dirname [info script]] common.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_def [env_value ECO_SCRATCH_DEF]
# The ECO's wires stay on ECO_TOP_LAYER and below: each layer they touch is
# a mask to remake.
set_routing_layers -signal [env_value MIN_ROUTING_LAYER]-[env_value ECO_TOP_LAYER]
global_route
detailed_route \
  -output_drc [file join [env_value ECO_DIR] eco_route_drc.rpt] \
  -bottom_routing_layer [env_value MIN_ROUTING_LAYER] \
  -top_routing_layer [env_value ECO_TOP_LAYER] \
  -droute_end_iter [env_value DETAILED_ROUTE_ITERATIONS] \
  -no_timing -verbose 1
set faults [check_wiring]
puts "eco_route: check_wiring $faults faults"
write_def [env_value ECO_ROUTED_DEF]
