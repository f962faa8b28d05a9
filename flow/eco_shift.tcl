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
# 10 ns shift period and is left as it is. The sign-off read scan inputs into gated branches up to 12 ps worse at
# FF than the router's timer did, so the first flop of each chain takes that much more hold uncertainty here.
# The hops inside the chains keep the functional margin, which release 1.1's chains met at sign-off.
set first_flops {}
foreach pin [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only] {
  lappend first_flops [get_pins "[get_full_name [get_property $pin instance]]/CLK"]
}
set_clock_uncertainty -hold $scan_input_hold_uncertainty $first_flops
puts "eco_shift: [llength $first_flops] first flops at $scan_input_hold_uncertainty ps of hold uncertainty"
# The ECO's flow-only slew limit holds here too. Without it the hold repair took a scan input's buffer down to
# BUFx2 on a 245 um wire to its chain's first flop, which the sign-off then read at 325 ps against 320.
set_max_transition $eco_max_slew [current_design]
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
  -hold_args [list -max_buffer_percent $hold_max_buffer_percent] -skip_antennas
set open_count [check_wiring]
puts "eco_shift: $open_count wiring faults"

save_stage eco_shift
routed_parasitics
write_figures eco_shift
