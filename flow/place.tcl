source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
load_stage scan_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# PORT BUFFERS
# scan_mode is held by case analysis in both modes, so the port buffering passes it over; it gets its own.
buffer_ports
set block [ord::get_db_block]
set mode_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_mode_buffer]
set mode_port_net [[$block findBTerm scan_mode] getNet]
set mode_net [odb::dbNet_create $block scan_mode_buffered]
foreach iterm [$mode_port_net getITerms] {
  $iterm disconnect
  $iterm connect $mode_net
}
[$mode_buffer findITerm A] connect $mode_port_net
[$mode_buffer findITerm Y] connect $mode_net
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# CLOCK GATES BY LOCATION
source flow/clock_gates.tcl
cluster_clock_gates
global_connect

# SCAN ORDER AND LOCKUP LATCHES
source flow/scan_order.tcl
order_scan_chains
global_connect

# SPARE CELLS
source flow/spares.tcl
insert_spares $::stage_dir/spare_sites.tsv
global_connect

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
# The twenty worst setup paths at SS with their start and end points, and the figures of the run.
set reports $::env(REPORT_DIR)
estimate_parasitics -placement
set ends [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack]
set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
set table [open $reports/place_worst_paths.tsv w]
puts $table "rank\tslack_ps\tclock\tstartpoint\tendpoint"
set rank 0
foreach entry [lrange $ranked 0 19] {
  set end [lindex $entry 1]
  set clock [get_property $end endpoint_clock]
  puts $table [join [list [incr rank] [format %.1f [lindex $entry 0]] [expr {$clock eq "" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
}
close $table
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt

set cells 0
set cell_area 0.0
set buffers 0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match BUF* [$master getName]]} { incr buffers }
}
set metrics [open $reports/place_metrics.txt w]
puts $metrics "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $metrics "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $metrics "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $metrics "cells $cells"
puts $metrics "buffers $buffers"
puts $metrics "cell_area_um2 [format %.1f $cell_area]"
puts $metrics "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"
close $metrics

save_stage placed
