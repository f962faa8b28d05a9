DESIGN := avtp_vdec
include tools/tools.mk

# SPEED GRADE
# GRADE selects a speed grade of the block (GRADE=1ghz: avtp_vdec_1ghz, core_clk at 1.000 ns); empty is release
# 1.0. A grade has its own design description, functional SDC, settings, skew schedule and build folder. It
# shares the RTL, the pin table and every other input.
GRADE ?=
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
ifeq ($(GRADE),)
DESIGN_JSON := design.json
BUILD := build/flow
SIGNOFF_ROOT := build/signoff
SKEW_SCHEDULE := flow/skew_schedule.tcl
GRADE_FILES :=
# A release build called from a grade's make must not inherit the grade's settings.
export GRADE_SETTINGS :=
export GRADE_LATE_SETTINGS :=
else
DESIGN_JSON := designs/$(LEVEL).json
BUILD := build/$(LEVEL)/flow
SIGNOFF_ROOT := build/$(LEVEL)/signoff
SKEW_SCHEDULE := flow/$(LEVEL)/skew_schedule.tcl
export GRADE_SETTINGS := flow/$(LEVEL)/settings.tcl
export GRADE_LATE_SETTINGS := flow/$(LEVEL)/late_settings.tcl
GRADE_FILES := $(GRADE_SETTINGS)
endif
FUNC_SDC := constraints/$(LEVEL).func.sdc
SYNTH_DIR := $(BUILD)/synth
STAGE_DIR := $(BUILD)/stages
REPORT_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
STAMP_DIR := $(BUILD)/stamps

RTL_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
ifeq ($(RTL_SOURCES),)
$(error no RTL files read from $(DESIGN_JSON))
endif
setting = $(shell echo 'source flow/settings.tcl; puts [join $$$(1)]' | tclsh)
SLOW_LIBS := $(call setting,slow_libs)
MACRO_LIBS := $(call setting,macro_libs)
SEQ_LIB := $(filter %SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIBS))
comma := ,
empty :=
space := $(empty) $(empty)

SETTINGS := flow/settings.tcl flow/stage.tcl flow/pins.tsv $(GRADE_FILES)
CONSTRAINTS := constraints/avtp_vdec.crossings.sdc $(FUNC_SDC) constraints/avtp_vdec.ports.sdc \
  constraints/avtp_vdec.shift.sdc constraints/scan_chains.tcl
export THREADS STAGE_DIR REPORT_DIR

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place cts global_route route eco eco_shift final gds views \
  gate equivalence early check_floorplan picture signoff slack project-checks ci ci-flow ci-bench ci-grade-bench test-model test-units clean-flow FORCE
all: place

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates: the stamp holds their hashes
# and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
FUNC_CONSTRAINTS := $(FUNC_SDC) constraints/avtp_vdec.ports.sdc constraints/avtp_vdec.crossings.sdc
SYNTH_INPUTS := $(RTL_SOURCES) tools/synth.tcl $(SETTINGS) $(FUNC_CONSTRAINTS)
$(STAMP_DIR)/synth: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL_SOURCES))

$(SYNTH_DIR)/netlist.v: $(STAMP_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES="$(RTL_SOURCES)" $(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1
	$(call elaborate_rtl,$(SYNTH_DIR)/elaborated.v)
	python3 flow/wrapper_map.py $(SYNTH_DIR)/elaborated.v $(DESIGN) $(SYNTH_DIR)/wrappers.tsv

synth: $(SYNTH_DIR)/netlist.v

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, as .odb and as DEF.
define layout_stage
$(STAMP_DIR)/$(1): $(3) flow/$(1).tcl $(SETTINGS) $(CONSTRAINTS) FORCE
	$$(call stamp,$(3) flow/$(1).tcl $(SETTINGS) $(CONSTRAINTS),$(1))

$(STAGE_DIR)/$(2).odb: $(STAMP_DIR)/$(1)
	@mkdir -p $(STAGE_DIR) $(REPORT_DIR) $(LOG_DIR)
	NETLIST=$(SYNTH_DIR)/netlist.v WRAPPERS=$(SYNTH_DIR)/wrappers.tsv $(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }

$(1): $(STAGE_DIR)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/netlist.v))
$(eval $(call layout_stage,pdn,pdn,$(STAGE_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(STAGE_DIR)/pdn.odb $(SYNTH_DIR)/wrappers.tsv))
$(eval $(call layout_stage,global_place,global_place,$(STAGE_DIR)/scan_swap.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(STAGE_DIR)/global_place.odb $(SYNTH_DIR)/wrappers.tsv))
$(eval $(call layout_stage,place,placed,$(STAGE_DIR)/scan_stitch.odb flow/clock_gates.tcl flow/scan_order.tcl \
  flow/spares.tcl $(STAGE_DIR)/spare_sites.tsv))

# CLOCK TREE TO FINAL DATABASE
# The later stages also read their own settings and the skew schedule, and load both corners.
LATE_SETTINGS := flow/late_settings.tcl flow/late_stage.tcl $(SKEW_SCHEDULE) $(if $(GRADE),$(GRADE_LATE_SETTINGS))
late_setting = $(shell echo 'source flow/settings.tcl; source flow/late_settings.tcl; puts [join $$$(1)]' | tclsh)
$(eval $(call layout_stage,cts,cts,$(STAGE_DIR)/placed.odb flow/clock_gates.tcl $(LATE_SETTINGS)))
$(eval $(call layout_stage,global_route,global_route,$(STAGE_DIR)/cts.odb $(LATE_SETTINGS)))
$(eval $(call layout_stage,route,routed,$(STAGE_DIR)/global_route.odb $(LATE_SETTINGS)))
$(eval $(call layout_stage,eco,eco,$(STAGE_DIR)/routed.odb $(LATE_SETTINGS)))
$(eval $(call layout_stage,eco_shift,eco_shift,$(STAGE_DIR)/eco.odb $(LATE_SETTINGS)))
$(eval $(call layout_stage,final,final,$(STAGE_DIR)/eco_shift.odb $(LATE_SETTINGS)))

# GDS
# The final DEF and the cells' layouts merged by KLayout with the platform's layer map.
GDS := $(STAGE_DIR)/final.gds
GDS_LEFS = $(call late_setting,tech_lef) $(call late_setting,cell_lefs) $(call late_setting,slvt_lef) \
  $(call late_setting,macro_lefs)
$(GDS): $(STAGE_DIR)/final.odb flow/gds.py
	python3 flow/gds.py --def $(STAGE_DIR)/final.def --tech $(call late_setting,klayout_tech) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(call late_setting,cell_gds)) --out $@ \
	  > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

gds: $(GDS)

# HAND-OFF VIEWS
# The parasitics are the sign-off's own extraction, one file for each of its corners. Each mode's SDC and Liberty
# at each corner are written in a session of their own: with several corners loaded the fast view takes the slow
# delays.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_PARASITICS := $(SIGNOFF_ROOT)/views/parasitics
view_session = VIEW_DIR=$(VIEW_DIR) $(2) $(LAYOUT) flow/$(1).tcl > $(LOG_DIR)/$(3).log 2>&1 \
  || { tail -20 $(LOG_DIR)/$(3).log; exit 1; }

$(VIEW_PARASITICS)/SS.spef: $(GDS)
	@mkdir -p $(LOG_DIR)
	signoff run signoff/$(LEVEL).toml --only parasitics -j $(THREADS) --out $(SIGNOFF_ROOT)/views \
	  > $(LOG_DIR)/view_parasitics.log 2>&1 || { tail -20 $(LOG_DIR)/view_parasitics.log; exit 1; }

views: $(GDS) $(VIEW_PARASITICS)/SS.spef
	$(MAKE) --no-print-directory view-build

# The views of a layout and parasitics that exist, with no prerequisites, so that another level's folders
# (BUILD, VIEW_PARASITICS) can be given.
.PHONY: view-build
view-build:
	@test -f $(GDS) && test -f $(VIEW_PARASITICS)/SS.spef \
	  || { echo "view-build: FAIL $(GDS) or $(VIEW_PARASITICS)/SS.spef not found"; exit 1; }
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	cp $(GDS) $(VIEW_DIR)/$(DESIGN).gds
	cp $(STAGE_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef $(VIEW_DIR)/$(DESIGN)_$$corner.spef || exit 1; \
	done
	$(call view_session,view_abstract,,view_abstract)
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    $(call view_session,view_sdc,VIEW_CORNER=$$corner VIEW_MODE=$$mode,view_sdc_$${mode}_$$corner); \
	    $(call view_session,view_liberty,VIEW_CORNER=$$corner VIEW_MODE=$$mode,view_liberty_$${mode}_$$corner); \
	  done; \
	done
	$(MAKE) --no-print-directory view-check
	$(MAKE) --no-print-directory view-rehearsal
	@ls $(VIEW_DIR)

# Each SDC read alone on the hand-off netlist and parasitics, against the project's constraints, and each
# Liberty instantiated in a top, against the flat netlist. The tables go to check/view_check.txt.
VIEW_TABLES := $(shell echo $$(( $(words $(VIEW_CORNERS)) * $(words $(VIEW_MODES)) * 2 )))
.PHONY: view-check
view-check:
	@mkdir -p $(VIEW_DIR)/check
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(LAYOUT) flow/view_check_sdc.tcl \
	      > $(LOG_DIR)/view_check_sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^view_check_sdc:" $(LOG_DIR)/view_check_sdc_$${mode}_$$corner.log || status=1; \
	    tclsh flow/view_check_table.tcl sdc $$mode $$corner $(VIEW_DIR) || status=1; \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(LAYOUT) flow/view_check_top.tcl \
	      > $(LOG_DIR)/view_check_top_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -h "^view_check_top:" $(LOG_DIR)/view_check_top_$${mode}_$$corner.log || status=1; \
	    tclsh flow/view_check_table.tcl model $$mode $$corner $(VIEW_DIR) || status=1; \
	  done; \
	done > $(VIEW_DIR)/check/view_check.txt; \
	grep -h -e "PASS" -e "FAIL" $(VIEW_DIR)/check/view_check.txt; \
	passed=$$(grep -c "^view_check: .*: PASS" $(VIEW_DIR)/check/view_check.txt); \
	if [ "$$passed" != "$(VIEW_TABLES)" ]; then echo "view-check: $$passed of $(VIEW_TABLES) tables passed"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "view-check: FAIL"; exit 1; fi; \
	echo "view-check: PASS"

# REHEARSAL IN A TOP
# The block in a top whose own flip-flops launch and capture every timed port, clocked at the latency handed over in
# the level's generated latency table, timed flat and through the Liberty model at SS and FF; every slack must be at
# least 0. REHEARSAL_OFFSET=PS moves the top's clock by that much, to see it fail. Tables: check/view_rehearsal.txt.
REHEARSAL_CORNERS := ss ff
REHEARSAL_OFFSET ?= 0
REHEARSAL_LATENCY := doc/generated$(if $(GRADE),/$(LEVEL))/latency.rst
.PHONY: view-rehearsal
view-rehearsal:
	@rm -f $(VIEW_DIR)/check/rehearsal_*.tsv $(VIEW_DIR)/check/view_rehearsal.txt
	@mkdir -p $(LOG_DIR)
	@status=0; \
	for corner in $(REHEARSAL_CORNERS); do \
	  for kind in flat model; do \
	    VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_KIND=$$kind REHEARSAL_LATENCY=$(REHEARSAL_LATENCY) \
	      REHEARSAL_OFFSET=$(REHEARSAL_OFFSET) $(LAYOUT) flow/view_rehearsal.tcl \
	      > $(LOG_DIR)/view_rehearsal_$${corner}_$$kind.log 2>&1 || status=1; \
	    grep -h "^view_rehearsal:" $(LOG_DIR)/view_rehearsal_$${corner}_$$kind.log || { tail -5 $(LOG_DIR)/view_rehearsal_$${corner}_$$kind.log; status=1; }; \
	  done; \
	done; \
	python3 scripts/rehearsal_table.py $(VIEW_DIR)/check $(REHEARSAL_CORNERS) > $(VIEW_DIR)/check/view_rehearsal.txt || status=1; \
	grep -h -e "^view_rehearsal: the model" -e "^view_rehearsal: FAIL" -e "^view_rehearsal: PASS" $(VIEW_DIR)/check/view_rehearsal.txt; \
	if [ $$status -ne 0 ]; then echo "view-rehearsal: FAIL"; exit 1; fi; \
	echo "view-rehearsal: PASS"

# FAILING SET
# Setup endpoints of a stage's database under a slack bound at SS, with the stage's own parasitics.
FAILING_STAGE ?= cts
FAILING_BOUND_PS ?= 10
FAILING_DIR := $(BUILD)/failing
.PHONY: failing-set
failing-set: $(STAGE_DIR)/$(FAILING_STAGE).odb
	@mkdir -p $(FAILING_DIR)
	FAILING_STAGE=$(FAILING_STAGE) FAILING_BOUND_PS=$(FAILING_BOUND_PS) \
	  FAILING_TABLE=$(FAILING_DIR)/$(FAILING_STAGE)_$(FAILING_BOUND_PS).tsv $(LAYOUT) scripts/failing_set.tcl \
	  > $(FAILING_DIR)/$(FAILING_STAGE)_$(FAILING_BOUND_PS).log 2>&1 || { tail -20 $(FAILING_DIR)/$(FAILING_STAGE)_$(FAILING_BOUND_PS).log; exit 1; }
	@grep "^failing_set:" $(FAILING_DIR)/$(FAILING_STAGE)_$(FAILING_BOUND_PS).log

# ABSTRACT AND ITS CHECK
# Every level takes release 1.0's slot at the top, so its abstract must equal the committed reference in outline,
# pins, pin layers and shapes. LEF_MOVE_PIN=NAME moves one pin of the level's copy, to see the check fail.
# LEF_ABSTRACT=FILE checks another abstract, such as a hand-off view, without building one.
ABSTRACT_DIR := $(BUILD)/abstract
REFERENCE_LEF := flow/reference/$(DESIGN).lef
LEF_MOVE_PIN ?=
LEF_ABSTRACT ?=
.PHONY: abstract lef-check
abstract: $(ABSTRACT_DIR)/$(DESIGN).lef
$(ABSTRACT_DIR)/$(DESIGN).lef: $(STAGE_DIR)/final.odb flow/view_abstract.tcl
	@mkdir -p $(ABSTRACT_DIR) $(LOG_DIR)
	$(call view_session,view_abstract,VIEW_DIR=$(ABSTRACT_DIR),abstract)

# Both levels' pin table is generated from the reference abstract and committed.
.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(REFERENCE_LEF) --out flow/pins.tsv

lef-check:
	$(if $(LEF_ABSTRACT),,$(MAKE) --no-print-directory abstract)
	python3 scripts/check_lef.py --reference $(REFERENCE_LEF) --abstract $(or $(LEF_ABSTRACT),$(ABSTRACT_DIR)/$(DESIGN).lef) \
	  $(if $(LEF_MOVE_PIN),--move-pin '$(LEF_MOVE_PIN)')

# SIGN-OFF
# The whole sign-off of the grade's level, followed by the project's own checks: the clock schedule, hold buffers, SLVT share and outline,
# which read the sign-off's parasitics, the scan shift, the four-state check, the mutant proofs, the clock gating
# figures, the clocking of every register in the flow's shift timing, the abstract, the proofs of the engines'
# clock gates, the spare cells and the hold buffers on the scan hops.
SIGNOFF_DIR := $(SIGNOFF_ROOT)/full
SIGNOFF_CHECK_DIR := $(BUILD)/checks
SIGNOFF_FLAGS ?=
signoff: $(GDS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) > $(LOG_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -1 $(LOG_DIR)/signoff.log; \
	  $(MAKE) --no-print-directory project-checks SPEF_DIR=$(SIGNOFF_DIR)/parasitics || status=1; \
	  exit $$status

slack: $(GDS)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only slack,electrical --out $(SIGNOFF_ROOT)/slack \
	  > $(LOG_DIR)/slack.log 2>&1; status=$$?; tail -1 $(LOG_DIR)/slack.log; exit $$status

SPEF_DIR ?= $(SIGNOFF_ROOT)/full/parasitics
project-checks:
	@mkdir -p $(SIGNOFF_CHECK_DIR)
	for corner in ss ff; do \
	  FIGURE_CORNER=$$corner SPEF=$(SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef DATABASE=$(STAGE_DIR)/final.odb \
	    CHECK_DIR=$(SIGNOFF_CHECK_DIR) $(LAYOUT) scripts/clock_figures.tcl > $(LOG_DIR)/clock_figures_$$corner.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/clock_figures_$$corner.log; exit 1; }; \
	done
	status=0; \
	python3 scripts/check_clocks.py --figures $(SIGNOFF_CHECK_DIR) --schedule $(SKEW_SCHEDULE) || status=1; \
	python3 scripts/check_cells.py --def $(STAGE_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory mutant-proofs || status=1; \
	$(MAKE) --no-print-directory gating-figures || status=1; \
	$(MAKE) --no-print-directory shift-clocking || status=1; \
	$(MAKE) --no-print-directory lef-check || status=1; \
	$(MAKE) --no-print-directory engine-gate || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory scan-hops HOPS_SPEF_DIR=$(SPEF_DIR) || status=1; \
	exit $$status

# CI GATE
# Both modes' constraints on the placed design, the equivalence of its netlist with the RTL, the early
# sign-off on its DEF and the floorplan and scan targets.
gate: $(STAGE_DIR)/placed.odb
	GATE_SDC=$(FUNC_SDC) $(LAYOUT) flow/gate.tcl > $(LOG_DIR)/gate_func.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/gate_func.log; exit 1; }
	GATE_SDC=constraints/avtp_vdec.shift.sdc $(LAYOUT) flow/gate.tcl > $(LOG_DIR)/gate_shift.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/gate_shift.log; exit 1; }
	@grep -h "^gate:" $(LOG_DIR)/gate_func.log $(LOG_DIR)/gate_shift.log

EQUIV_DIR := $(BUILD)/equivalence
equivalence: $(STAGE_DIR)/placed.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/reference $(EQUIV_DIR)/layout
	cp -r $(SYNTH_DIR)/hints $(EQUIV_DIR)/hints
	$(LAYOUT) flow/equivalence_netlist.tcl > $(LOG_DIR)/equivalence_netlist.log 2>&1
	cp $(STAGE_DIR)/equivalence.v $(EQUIV_DIR)/layout/netlist.v
	$(call write_reference,$(EQUIV_DIR)/reference/ref.v)
	$(call equivalence_job,$(EQUIV_DIR)/job.yaml)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { tail -30 run.log; exit 1; }
	@tail -3 $(EQUIV_DIR)/run.log

early: $(STAGE_DIR)/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(STAGE_DIR)/placed.def > $(LOG_DIR)/early.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/early.log; exit 1; }
	@tail -1 $(LOG_DIR)/early.log

check_floorplan: $(STAGE_DIR)/placed.odb
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/placed.def --netlist $(SYNTH_DIR)/netlist.v \
	  --wrappers $(SYNTH_DIR)/wrappers.tsv

PICTURE ?= placed
picture: $(STAGE_DIR)/$(PICTURE).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(STAGE_DIR)/$(PICTURE).def PICTURE_PNG=$(REPORT_DIR)/$(PICTURE).png \
	  openroad -exit -no_init flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# CONTINUOUS INTEGRATION
# The model's tests, the unit testbenches, the top-level testbench with its mutants, and the flow through
# placement with its checks.
UNIT_TESTS := $(sort $(wildcard tests/unit/*/run*.sh))
TEST_PYTHON ?= /usr/bin/python3

test-model:
	$(TEST_PYTHON) -m pytest -q tests/model

test-units:
	@for test in $(UNIT_TESTS); do echo "unit: $$test"; $$test > build/unit_$$(basename $$(dirname $$test))_$$(basename $$test .sh).log 2>&1 \
	  || { tail -20 build/unit_$$(basename $$(dirname $$test))_$$(basename $$test .sh).log; exit 1; }; done

ci-bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_ROOT)/ci

# The speed grade's bench runs at its own period; its coverage and mutants run in its make signoff.
ci-grade-bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j 4 --out $(SIGNOFF_ROOT)/ci

ci: test-model test-units xcheck ci-bench
	$(MAKE) ci-flow && $(MAKE) GRADE=1ghz ci-grade-bench && $(MAKE) GRADE=1ghz ci-flow

ci-flow: place
	$(MAKE) gate
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check_floorplan

clean-flow:
	rm -rf $(BUILD)

# MUTANT PROOFS
# Survivors of the sign-off's mutant draws that change no output, proved per unit (tests/mutants).
include tools/mutant_proofs.mk
include tests/mutants/induction.mk
.PHONY: mutant-proofs
mutant-proofs: mutant-equivalence mutant-induction

# ENGINE CLOCK GATES
# The lemma of the engines' clock request and the gated engine's equivalence with the frozen one
# (tests/engine_gate).
include tests/engine_gate/engine_gate.mk

# MODELS AND PROJECT CHECKS
include model/murphi/model.mk
include scripts/checks.mk
include scripts/figures.mk
include scripts/spares.mk
include scripts/scan_hops.mk
