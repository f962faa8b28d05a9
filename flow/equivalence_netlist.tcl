source flow/settings.tcl
source flow/stage.tcl
read_db $::stage_dir/placed.odb

# The scan outputs leave the netlist for the check, which compares the functional outputs with scan_en low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::stage_dir/equivalence.v
