read_db $::env(DATABASE)

# PHYSICAL-ONLY CELLS
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(NETLIST)

# SCAN CELLS
# Spare cells stay in the netlist as placed, but a tied spare flop is no chain flop, so spares are counted apart.
set scan_flops 0
set latches 0
set gates 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  switch -glob [[$inst getMaster] getName] {
    SDFH* { incr scan_flops }
    DLL* - DHL* { incr latches }
    ICG* { incr gates }
  }
}
puts "write_netlist: $scan_flops scan flops, $latches latches, $gates clock gates, $spares spare cells left out"
if {!$scan_flops} { error "write_netlist: no scan flops in $::env(DATABASE)" }
