# gatesyn script: the netlist of tools/synth.tcl again, with every module kept for its count and area
source flow/settings.tcl
set out $::env(UNITS_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES AND REGISTERS
read_liberty -dont_use $dont_use {*}$slow_libs
set_tie_cells -per_port
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Logic is still optimised over the module borders, and each cell is then put back into the module it came from,
# so the totals stay close to the flat netlist of the layout.
set_keep_hierarchy sync_cell reset_sync clock_gate
set_keep_hierarchy -all -across
set_reset_inputs {core_rst_n rx_rst_n ppi_rst_n apb_rst_n}

# DESIGN
read_rtl -top $design -ignore_assertions {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $sdc_func

# BUILD AND COUNT
synthesize -effort medium
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/netlist.v
