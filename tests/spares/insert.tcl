source flow/settings.tcl
source flow/stage.tcl
source flow/spares.tcl
set_thread_count $::env(THREADS)
load_stage placed

insert_spares $::env(SPARE_SITES)
set masters_before [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  list [$inst getName] [[$inst getMaster] getName]
}]]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# SPARES AFTER REPAIR
set masters_after {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} { error "[$inst getName] is [$inst getPlacementStatus]" }
  lappend masters_after [list [$inst getName] [[$inst getMaster] getName]]
}
if {[lsort $masters_after] ne $masters_before} { error "repair changed the spare cells" }
puts "spares: [llength $masters_after] cells unchanged by repair and legalization"

set out $::env(SPARE_OUT)
write_db $out/spares.odb
write_def $out/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $out/final.v
