# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
# Versions and the step each one runs are in tools/README.rst.
THREADS := 8

SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIZE_UNITS = gatesyn tools/synth_units.tcl
ELABORATE = gatesyn elab --keep-hier --threads $(THREADS)
REFERENCE = gatesyn ref --threads $(THREADS)
LAYOUT = laypnr -exit
EQUIVALENCE = eqcheck

# RTL as elaborated with its hierarchy, for the table of wrapper instances
define elaborate_rtl
	$(ELABORATE) --top $(DESIGN) $(addprefix --lib ,$(MACRO_LIBS)) $(addprefix --lib ,$(SEQ_LIB)) \
	  -o $(1) $(RTL_SOURCES) > $(1).log 2>&1
endef

# Reference of the RTL for the equivalence check, without the scan outputs that the RTL ties low
define write_reference
	$(REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(1).findings -o $(1) $(RTL_SOURCES) > $(1).log 2>&1
endef

# Equivalence job: scan_en low puts every scan flop on its data input; with four clocks the glitch and
# crossing rule is off, since the crossings are judged by sign-off. The inferred clock gates are proved as
# the enables that synthesis took them from, by its hints.
define equivalence_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/ref.v', 'reference/ref.v.boxes']" \
	  "  - ['layout/netlist.v', 'reference/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(SLOW_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, rx_clk, ppi_clk, apb_clk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['hints']" \
	  "clock_gates: as_enables" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(1)
endef

# Four-state simulation of the RTL for the unknown-output check, with the cell models' timing off
FOUR_STATE_SIM = poppy sim --threads 2 -nospecify

# Simulation of the unit tests at the top level (tests/unit/top, tests/unit/stop_race), which read it from the
# environment
export TOP_SIM = poppy sim --threads 2 --timescale 1ns/1ps
