source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners routed
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_via_resistance

# ECO ON THE ROUTED DESIGN
# Setup at SS and hold at both corners on extracted wires; each round reroutes what it touched and extracts again.
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
  -hold_args [list -max_buffer_percent $hold_max_buffer_percent] -skip_antennas
set open_count [check_wiring]
puts "eco: $open_count wiring faults"

save_stage eco
routed_parasitics
write_figures eco
