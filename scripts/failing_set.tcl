# Setup endpoints under a slack bound at SS, one line each, from a stage's database
source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners $::env(FAILING_STAGE)
if {[info exists ::env(FAILING_SPEF)]} {
  foreach corner $::corners { read_spef -corner $corner $::env(FAILING_SPEF) }
} elseif {$::env(FAILING_STAGE) in {routed eco eco_shift final}} {
  routed_parasitics
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set bound $::env(FAILING_BOUND_PS)
set paths [find_timing_paths -path_delay max -scene ss -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set table [open $::env(FAILING_TABLE) w]
puts $table "slack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  puts $table [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] $start $end $launch $capture]
}
close $table
puts "failing_set: [llength $paths] endpoints under $bound ps at SS"
