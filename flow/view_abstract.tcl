source flow/settings.tcl
source flow/stage.tcl
set_thread_count $::env(THREADS)
read_db $stage_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
