source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners eco $sdc_shift
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_via_resistance

# ECO IN SHIFT MODE
# The scan inputs and the chains' hops get their hold repair under the shift constraints. Setup has the whole
# 10 ns shift period and is left as it is. The margin is wider than in functional mode because the sign-off read
# scan inputs into gated branches up to 12 ps worse at FF than the router's timer did.
repair_routed_timing -setup_margin 0 -hold_margin $shift_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
  -hold_args [list -max_buffer_percent $hold_max_buffer_percent] -skip_antennas
set open_count [check_wiring]
puts "eco_shift: $open_count wiring faults"

save_stage eco_shift
routed_parasitics
write_figures eco_shift
