# PROJECT CHECKS
CHECK_DIR := $(patsubst %/flow,%,$(BUILD))/checks
CHECK_THREADS := 4
KIT_VERILOG = $(call setting,platform_dir)/verilog

.PHONY: scan-shift xcheck gating-figures shift-clocking

# SCAN SHIFT
# SCAN_NETLIST=FILE checks that netlist instead of writing one from the database. SCAN_BREAK=N runs the check on a
# copy with chain N broken, SCAN_TIE_GATE=NAME (or first) on one with that clock gate's test enable tied low, and
# SCAN_TIE_LATCH=NAME (or first) on one with that lockup latch's clock tied high, to see it fail.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_DATABASE ?= $(STAGE_DIR)/final.odb
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(STAGE_DIR)/scan_chains.rpt
SCAN_LIBS = $(wildcard $(call setting,lib_dir)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)
SCAN_BREAK ?=
SCAN_TIE_GATE ?=
SCAN_TIE_LATCH ?=
scan-shift:
	@mkdir -p $(SCAN_DIR)
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DATABASE) || { echo "scan_shift: FAIL $(SCAN_DATABASE) not found"; exit 1; }
	DATABASE=$(SCAN_DATABASE) NETLIST=$(SCAN_DIR)/netlist.v $(LAYOUT) scripts/scan/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
	@grep "^write_netlist:" $(SCAN_DIR)/netlist.log
endif
	python3 scripts/scan_shift.py --netlist $(or $(SCAN_NETLIST),$(SCAN_DIR)/netlist.v) --chains $(SCAN_CHAINS) \
	  --wrappers $(SYNTH_DIR)/wrappers.tsv --liberty $(SCAN_LIBS) --macro-liberty $(MACRO_LIBS) --work $(SCAN_DIR) \
	  --threads $(CHECK_THREADS) $(if $(SCAN_BREAK),--break-chain $(SCAN_BREAK)) \
	  $(if $(SCAN_TIE_GATE),--tie-gate '$(SCAN_TIE_GATE)') $(if $(SCAN_TIE_LATCH),--tie-latch '$(SCAN_TIE_LATCH)')

# UNKNOWN OUTPUTS AFTER RESET
# XCHECK_PATCH=FILE runs the check on a patched copy of the RTL, to see it fail.
# The SRAMs are our own overwriting models, because the kit's OR each write into the unknown power-up word.
XCHECK_DIR := $(CHECK_DIR)/xcheck
XCHECK_SEED ?= 1
XCHECK_PATCH ?=
XCHECK_MODELS = $(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_*.v) scripts/xcheck/sram_models.sv
xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	@test -n "$(filter $(KIT_VERILOG)/%,$(XCHECK_MODELS))" || { echo "xcheck: FAIL no cell models in $(KIT_VERILOG)"; exit 1; }
	cp --parents $(RTL_SOURCES) $(XCHECK_DIR)
	$(if $(XCHECK_PATCH),patch -s -d $(XCHECK_DIR) -p1 < $(XCHECK_PATCH))
	printf '%s\n' $(addprefix $(XCHECK_DIR)/,$(RTL_SOURCES)) $(XCHECK_MODELS) scripts/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/files.f
	$(FOUR_STATE_SIM) -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) > $(XCHECK_DIR)/run.log 2>&1; \
	  status=$$?; grep "xcheck:" $(XCHECK_DIR)/run.log || tail -20 $(XCHECK_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q "^xcheck: PASS" $(XCHECK_DIR)/run.log

# CLOCK GATING FIGURES
# Registers behind each clock gate and the share of clock edges the gates remove, from the sign-off's netlist of
# the final layout and its activity on the workload. GATING_DROP=NAME leaves one pin or port out of the activity,
# to see the script fail.
GATING_DIR := $(CHECK_DIR)/gating
GATING_DROP ?=
gating-figures:
	rm -rf $(GATING_DIR)
	python3 scripts/gating_figures.py --netlist $(SIGNOFF_DIR)/layout/final.v --wrappers $(SYNTH_DIR)/wrappers.tsv \
	  --activity $(SIGNOFF_DIR)/activity/activity.tcl --out $(GATING_DIR) $(if $(GATING_DROP),--drop '$(GATING_DROP)')

# SHIFT CLOCKING
# Registers that the flow's shift timing leaves untimed, on a stage's database. SHIFT_CUT_GATE=NAME cuts the clock
# arc of one clock gate, to see the check fail.
SHIFT_STAGE ?= final
SHIFT_STAGE_DIR ?= $(STAGE_DIR)
SHIFT_CUT_GATE ?=
SHIFT_DIR := $(CHECK_DIR)/shift_clocking
shift-clocking:
	@mkdir -p $(SHIFT_DIR)
	@STAGE_DIR=$(SHIFT_STAGE_DIR) SHIFT_STAGE=$(SHIFT_STAGE) SHIFT_CUT_GATE='$(SHIFT_CUT_GATE)' THREADS=$(CHECK_THREADS) \
	  SHIFT_TABLE=$(SHIFT_DIR)/$(SHIFT_STAGE)_unclocked.tsv $(LAYOUT) scripts/shift_clocking.tcl \
	  > $(SHIFT_DIR)/$(SHIFT_STAGE).log 2>&1; status=$$?; \
	  grep "^shift_clocking:" $(SHIFT_DIR)/$(SHIFT_STAGE).log || tail -20 $(SHIFT_DIR)/$(SHIFT_STAGE).log; \
	  [ $$status -eq 0 ] && grep -q "^shift_clocking: PASS" $(SHIFT_DIR)/$(SHIFT_STAGE).log
