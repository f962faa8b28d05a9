# SCAN HOPS
# Every hop of every scan chain at FF and SS in shift mode, with its clock branches, hold buffers and clock paths,
# from the sign-off's parasitics of each corner. HOPS_DATABASE and HOPS_SPEF_DIR point the check at another
# layout, or at a mismatched pair to see it fail.
HOPS_DATABASE ?= $(STAGE_DIR)/final.odb
HOPS_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
HOPS_CHAINS ?= $(dir $(HOPS_DATABASE))scan_chains.rpt
# HOPS_MODE=func reads the functional constraints instead, into a folder of its own.
HOPS_MODE ?= shift
HOPS_DIR := $(CHECK_DIR)/scan_hops$(if $(filter func,$(HOPS_MODE)),_func)
HOPS_THREADS := 4
# Release 1.1 had 1,568 hold buffers on its scan hops, the bar of release 1.3.
HOPS_MAX_BUFFERS ?= 1568

.PHONY: scan-hops
scan-hops:
	rm -rf $(HOPS_DIR)
	mkdir -p $(HOPS_DIR)
	@for corner in ff ss; do \
	  HOPS_CORNER=$$corner HOPS_MODE=$(HOPS_MODE) HOPS_DIR=$(HOPS_DIR) HOPS_THREADS=$(HOPS_THREADS) HOPS_DATABASE=$(HOPS_DATABASE) \
	    HOPS_SPEF=$(HOPS_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef HOPS_CHAINS=$(HOPS_CHAINS) \
	    $(LAYOUT) scripts/scan_hops.tcl > $(HOPS_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep "^scan_hops:" $(HOPS_DIR)/$$corner.log || tail -20 $(HOPS_DIR)/$$corner.log; \
	  [ $$status -eq 0 ] && ! grep -q "^scan_hops: FAIL" $(HOPS_DIR)/$$corner.log || exit 1; \
	done
	python3 scripts/scan_hops.py --ff $(HOPS_DIR)/ff_hops.tsv --ss $(HOPS_DIR)/ss_hops.tsv \
	  --branches $(HOPS_DIR)/ff_branches.tsv --out $(HOPS_DIR)/summary.txt \
	  $(if $(HOPS_MAX_BUFFERS),--max-buffers $(HOPS_MAX_BUFFERS))
