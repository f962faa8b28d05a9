source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners global_route

# DETAILED ROUTE
# Global routing runs again on the repaired placement, so that the guides match it.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set open_count [check_wiring]
puts "route: $open_count wiring faults"

# The database is written before extraction, which drops the router's patches.
save_stage routed
routed_parasitics
write_figures route
