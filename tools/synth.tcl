# gatesyn script: RTL to the SS netlist that the layout starts from
source flow/settings.tcl
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $dont_use {*}$slow_libs
set_tie_cells -per_port
set_design_rules -same_polarity

# REGISTERS
# Keep every register of the text under its own name, so that the sign-off checks and the
# equivalence check pair them, and so that no register stores its complement.
set_register_policy keep
set_keep_registers

# WRAPPERS
# The synchronizer, reset and clock-gate wrappers stay whole, so that no logic around them merges into their
# cells (a reset bypass mux folded into the reset gating would leave a path from the raw reset in every mode).
set_keep_hierarchy sync_cell reset_sync clock_gate
set_reset_inputs {core_rst_n rx_rst_n ppi_rst_n apb_rst_n}

# DESIGN
read_rtl -top $design -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $sdc_func

# CLOCK GATES
# Gates inferred from register enables; the hints let the equivalence check take them as enables.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits

# BUILD
synthesize -effort medium -stages $out/stages
write_hints $out/hints
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat $out/netlist.v
