source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners cts

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt -verbose

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_max_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt

estimate_parasitics -global_routing
write_figures global_route
save_stage global_route
