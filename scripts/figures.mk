# DOCUMENT FIGURES
# The tables under doc/generated, from one sign-off run's folder (its report and parasitics), the final layout and
# a synthesis with every module kept, and the worst paths from its timing reports. RUN names the run in the tables.
# The wrapper table of synthesis names the engine gates.
FIGURE_DIR := $(BUILD)/figures
FIGURE_THREADS := 2
FIGURE_DATABASE ?= $(STAGE_DIR)/final.odb
FIGURE_NETLIST ?= $(SYNTH_DIR)/netlist.v
FIGURE_WRAPPERS ?= $(SYNTH_DIR)/wrappers.tsv
RUN ?= $(notdir $(SIGNOFF_DIR))
# A speed grade's tables go to a folder of its own.
FIGURE_OUT := doc/generated$(if $(GRADE),/$(LEVEL))
FIGURE_INPUTS = $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/layout/final.v $(SIGNOFF_DIR)/activity/activity.tcl $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef \
  $(FIGURE_DATABASE) $(FIGURE_DATABASE:.odb=.def) $(FIGURE_NETLIST) $(FIGURE_WRAPPERS)
# The hold-buffer table splits its scan shift class by the hops that make scan-hops finds at FF on the same
# database. FIGURE_SCAN_HOPS= (empty) writes the table without the split.
FIGURE_SCAN_HOPS ?= $(CHECK_DIR)/scan_hops/ff_hops.tsv
FIGURE_INPUTS += $(FIGURE_SCAN_HOPS)

.PHONY: figures
figures:
	@for input in $(FIGURE_INPUTS); do test -s $$input || { echo "figures: FAIL no input at $$input"; exit 1; }; done
	rm -rf $(FIGURE_DIR)
	mkdir -p $(FIGURE_DIR)/units $(FIGURE_DIR)/layout

	UNITS_OUT=$(FIGURE_DIR)/units THREADS=$(FIGURE_THREADS) SYNTH_SOURCES="$(RTL_SOURCES)" $(SYNTHESIZE_UNITS) \
	  > $(FIGURE_DIR)/units/synth.log 2>&1 || { tail -20 $(FIGURE_DIR)/units/synth.log; exit 1; }

	for corner in ss ff; do \
	  FIGURE_CORNER=$$corner FIGURE_DIR=$(FIGURE_DIR)/layout FIGURE_THREADS=$(FIGURE_THREADS) DATABASE=$(FIGURE_DATABASE) \
	    SPEF=$(SIGNOFF_DIR)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(LAYOUT) scripts/figures/clock_tree.tcl \
	    > $(FIGURE_DIR)/layout/$$corner.log 2>&1 || { tail -20 $(FIGURE_DIR)/layout/$$corner.log; exit 1; }; \
	done

	python3 scripts/figures/write_tables.py --run $(RUN) --signoff $(SIGNOFF_DIR) --figures $(FIGURE_DIR)/layout \
	  --def $(FIGURE_DATABASE:.odb=.def) --netlist $(FIGURE_NETLIST) --units $(FIGURE_DIR)/units \
	  --layout-netlist $(SIGNOFF_DIR)/layout/final.v \
	  --schedule $(SKEW_SCHEDULE) --settings flow/settings.tcl flow/late_settings.tcl --out $(FIGURE_OUT) \
	  $(if $(FIGURE_SCAN_HOPS),--scan-hops $(FIGURE_SCAN_HOPS))
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/timing --netlist $(SIGNOFF_DIR)/layout/final.v \
	  --wrappers $(FIGURE_WRAPPERS) --run $(RUN) --out $(FIGURE_OUT)/worst_paths.rst
	python3 scripts/gating_figures.py --netlist $(SIGNOFF_DIR)/layout/final.v --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	  --wrappers $(FIGURE_WRAPPERS) --out $(FIGURE_DIR)/gating --rst $(FIGURE_OUT)/gating.rst --run $(RUN)
