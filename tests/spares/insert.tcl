source flow/settings.tcl
source flow/stage.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)
load_stage placed

insert_spares $::env(SPARE_SITES)
detailed_placement
check_placement

# PLACEMENT STATUS
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "PLACED"} {
    error "[$inst getName] is [$inst getPlacementStatus]"
  }
}

set out $::env(SPARE_OUT)
write_db $out/spares.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/final.v
