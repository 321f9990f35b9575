# Metal-only ECO, routing in a scratch session: the scratch DEF of eco_def.py
# holds as special wires every net but the changed nets that gained a pin
# and the new nets, which the router neither routes nor moves. The nets left
# keep their base wiring as regular wires, which the router loads and joins
# (detailed_route: sound wires already in the design are loaded, not routed
# anew); their new branches and the new nets go on ECO_WIRE_TOP_LAYER and
# below (set_net_routing), so that no upper mask changes. The splice check
# (eco_wires.py) then proves the kept wiring in place and the new shapes low.
# Reads ECO_SCRATCH_DEF and ECO_ROUTED_LIST; writes ECO_ROUTED_DEF.
source [file join [file dirname [info script]] common.tcl]

set_thread_count [env_value LAYOUT_THREADS 4]
read_physical_views
read_def [env_value ECO_SCRATCH_DEF]

set file [open [env_value ECO_ROUTED_LIST]]
set names [split [string trim [read $file]] \n]
close $file
set nets {}
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco_route: no net $name"
  }
  lappend nets $net
}
set low [env_value MIN_ROUTING_LAYER]
set high [env_value ECO_WIRE_TOP_LAYER]
set_net_routing -layers $low-$high $nets
puts "eco_route: [llength $nets] nets to route on $low-$high"

# The router's own range stays the base's, so that no kept wire lies above
# it (a net with wire above the top layer is routed anew).
set router_top [env_value ECO_ROUTER_TOP_LAYER [env_value MAX_ROUTING_LAYER]]
set_routing_layers -signal $low-$router_top
global_route
detailed_route \
  -output_drc [file join [env_value ECO_DIR] eco_route_drc.rpt] \
  -bottom_routing_layer $low \
  -top_routing_layer $router_top \
  -droute_end_iter [env_value DETAILED_ROUTE_ITERATIONS] \
  -no_timing -verbose 1
set faults [check_wiring]
puts "eco_route: check_wiring $faults faults"
write_def [env_value ECO_ROUTED_DEF]
