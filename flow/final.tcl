source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners eco_shift

# FILL
filler_placement $fillers
global_connect
check_placement
foreach net {VDD VSS} { check_power_grid -net $net }

# FINAL DATABASE, DEF AND NETLIST
save_stage final
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::stage_dir/final.v
routed_parasitics
write_figures final
