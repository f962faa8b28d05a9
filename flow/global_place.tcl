source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
load_stage scan_swap

# FIRST PLACEMENT
# Wire length alone: it only gives the scan stitch the places of the flops.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
global_placement -density $first_place_density

save_stage global_place
