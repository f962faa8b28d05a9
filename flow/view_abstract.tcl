source flow/settings.tcl
source flow/stage.tcl
source flow/late_settings.tcl
source flow/late_stage.tcl
set_thread_count $::env(THREADS)
load_corners final
set out $::env(VIEW_DIR)

# LEF, SPEF, SDC
write_abstract_lef -bloat_occupied_layers $out/$design.lef
routed_parasitics 0
write_spef $out/$design.spef
write_sdc $out/$design.sdc
