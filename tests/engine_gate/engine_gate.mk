# ENGINE CLOCK GATE PROOFS
# The lemma: no flip-flop of the slice engine changes while its clock request is low, in every state
# reachable from reset. The equivalence: the engine with each flip-flop enabled by its request keeps the
# registers and outputs of the frozen engine on a free clock, from a start of zeros. Both read the
# engine's own RTL with the line buffer's read data free. ENGINE_GATE_PATCH=FILE proves a patched engine
# instead. ENGINE_GATE_BREAK=1 applies request_without_line_valid.patch, which drops line_valid from the
# request, so the gate stays closed on a line start, and both proofs must refute it.
ENGINE_GATE_DIR = $(BUILD)/engine_gate
ENGINE_GATE_FROZEN := f1d28bb
ENGINE_GATE_UNITS := slice_engine vlc_decoder rate_control pixel_recon ich_history line_buffer sram_256x64
ENGINE_GATE_BREAK ?=
ENGINE_GATE_PATCH ?= $(if $(ENGINE_GATE_BREAK),tests/engine_gate/request_without_line_valid.patch)
ENGINE_GATE_DEPTH := 4
ENGINE_GATE_SOLVER := smtbmc z3

.PHONY: engine-gate engine-gate-proof engine-gate-equivalence
engine-gate: engine-gate-proof engine-gate-equivalence

# The engine's RTL in $(1)/rtl, patched when asked.
define engine_gate_sources
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(addprefix rtl/,$(addsuffix .sv,$(ENGINE_GATE_UNITS))) $(1)/rtl
	$(if $(ENGINE_GATE_PATCH),patch --no-backup-if-mismatch -s -p1 -d $(1) < $(ENGINE_GATE_PATCH))
endef

# The solver's run in $(1) on $(1)/proof.sby; a time-out or an undecided proof fails.
define engine_gate_solve
	cd $(1) && sby -f proof.sby > solver.log 2>&1 \
	  || { grep -E "summary|failed|ERROR" solver.log | tail -8; echo "$(2): FAIL"; exit 1; }
	@grep -q "DONE (PASS" $(1)/solver.log || { echo "$(2): FAIL no pass"; exit 1; }
endef

engine-gate-proof: FORCE
	$(call engine_gate_sources,$(ENGINE_GATE_DIR)/lemma)
	@printf '%s\n' \
	  "[options]" "mode prove" "depth $(ENGINE_GATE_DEPTH)" "timeout 900" "" \
	  "[engines]" "$(ENGINE_GATE_SOLVER)" "" \
	  "[script]" \
	  "read_slang $(addsuffix .sv,$(ENGINE_GATE_UNITS)) fakeram_256x64.sv engine_gate_lemma.sv --top engine_gate_lemma" \
	  "hierarchy -top engine_gate_lemma" \
	  "proc" \
	  "flatten" \
	  "tcl hold.tcl" \
	  "setundef -undriven -anyseq" \
	  "prep -top engine_gate_lemma" "" \
	  "[files]" $(addprefix $(abspath $(ENGINE_GATE_DIR)/lemma/rtl)/,$(addsuffix .sv,$(ENGINE_GATE_UNITS))) \
	  $(abspath tests/engine_gate/fakeram_256x64.sv tests/engine_gate/engine_gate_lemma.sv \
	  tests/engine_gate/hold.tcl tests/engine_gate/hold_map.v) > $(ENGINE_GATE_DIR)/lemma/proof.sby
	$(call engine_gate_solve,$(ENGINE_GATE_DIR)/lemma,engine-gate-proof)
	@echo "engine-gate-proof: PASS, $$(grep -ho 'hold checks: [0-9]* flip-flops' $(ENGINE_GATE_DIR)/lemma/proof/model/design.log)"

engine-gate-equivalence: FORCE
	$(call engine_gate_sources,$(ENGINE_GATE_DIR)/pair)
	mkdir -p $(ENGINE_GATE_DIR)/pair/frozen
	for unit in $(ENGINE_GATE_UNITS); do \
	  git show $(ENGINE_GATE_FROZEN):rtl/$$unit.sv > $(ENGINE_GATE_DIR)/pair/frozen/$$unit.sv || exit 1; \
	done
	@printf '%s\n' \
	  "[options]" "mode prove" "depth $(ENGINE_GATE_DEPTH)" "timeout 900" "" \
	  "[engines]" "$(ENGINE_GATE_SOLVER)" "" \
	  "[script]" \
	  "read_slang $(addprefix frozen/,$(addsuffix .sv,$(ENGINE_GATE_UNITS))) fakeram_256x64.sv --top slice_engine" \
	  "hierarchy -top slice_engine" \
	  "proc" \
	  "flatten" \
	  "rename slice_engine frozen" \
	  "design -stash frozen" \
	  "read_slang $(addsuffix .sv,$(ENGINE_GATE_UNITS)) fakeram_256x64.sv --top slice_engine" \
	  "hierarchy -top slice_engine" \
	  "proc" \
	  "flatten" \
	  "tcl enable.tcl" \
	  "delete -port slice_engine/clock_request" \
	  "rename slice_engine gated" \
	  "design -copy-from frozen -as frozen frozen" \
	  "expose -input frozen/w:*u_macro.data gated/w:*u_macro.data" \
	  "expose -shared -dff frozen gated" \
	  "miter -equiv -flatten -make_assert frozen gated miter" \
	  "hierarchy -top miter" \
	  "setundef -undriven -anyseq" \
	  "setundef -zero -init" \
	  "prep -top miter" "" \
	  "[files]" $(addprefix $(abspath $(ENGINE_GATE_DIR)/pair/rtl)/,$(addsuffix .sv,$(ENGINE_GATE_UNITS))) \
	  $(foreach unit,$(ENGINE_GATE_UNITS),"frozen/$(unit).sv $(abspath $(ENGINE_GATE_DIR)/pair/frozen/$(unit).sv)") \
	  $(abspath tests/engine_gate/fakeram_256x64.sv tests/engine_gate/enable.tcl tests/engine_gate/enable_map.v) \
	  > $(ENGINE_GATE_DIR)/pair/proof.sby
	$(call engine_gate_solve,$(ENGINE_GATE_DIR)/pair,engine-gate-equivalence)
	@echo "engine-gate-equivalence: PASS, $$(grep -ho 'gate enables: [0-9]* flip-flops' $(ENGINE_GATE_DIR)/pair/proof/model/design.log)" \
	  "against $(ENGINE_GATE_FROZEN)"
