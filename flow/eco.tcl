source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
source $skew_schedule
set_thread_count $::env(THREADS)
load_corners routed
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_via_resistance

# MACRO CLOCK TRIM
# The tree stage places the macro clocks on the placement estimate. Here, on the full extraction, a macro pin
# more than 4 ps off its target gets the size of its clock buffer that the timer puts nearest, with the
# extracted wires kept, and the buffer's nets are routed again.
routed_parasitics
set block [ord::get_db_block]
set base_mean [mean_latency [base_group_pins]]
set trims {}
global_route -start_incremental
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set target [expr {$base_mean + [macro_offset [[$inst getMaster] getName]]}]
  set before [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "eco: %s clock %.1f, target %.1f" [plain_name $name] $before $target]
  if {abs($before - $target) <= 4.0} continue
  set buffer ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} continue
  set best [list [[$buffer getMaster] getName] $before]
  foreach size $macro_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    set at [get_property [get_pins $name/clk] arrival_max_rise]
    if {abs($at - $target) < abs([lindex $best 1] - $target)} { set best [list $size $at] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  lappend trims [format "%s %.1f ps to %.1f ps with %s, target %.1f" [plain_name $name] $before [lindex $best 1] \
    [lindex $best 0] $target]
}
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 0
foreach trim $trims { puts "eco: clock of $trim" }

# ECO ON THE ROUTED DESIGN
# Setup at SS and hold at both corners on extracted wires; each round reroutes what it touched and extracts again.
# A flow-only slew limit under the cells' 320 ps leaves room for the sign-off's extraction, which read long scan
# hops at up to 330 ps where the router's timer saw them within 300 ps.
set_max_transition $eco_max_slew [current_design]
repair_routed_timing -setup_margin 0 -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
  -hold_args [list -max_buffer_percent $hold_max_buffer_percent] -skip_antennas
# SCAN ENABLE TREES
# Both modes hold scan_en and scan_mode constant, so the timer takes no slew on their buffer trees, while the
# sign-off checks it there (a 1 GHz net of 120 um read 345 ps). With the case taken off, a round of limit
# repair sees those nets; where none is over its limit it changes nothing.
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_routed_timing -setup_margin 0 -skip_hold \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] -skip_antennas
set_case_analysis 0 $held

set open_count [check_wiring]
puts "eco: $open_count wiring faults"

save_stage eco
routed_parasitics
write_figures eco
