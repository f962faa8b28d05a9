# SPARE CELLS
# Cluster sites for the place stage, from the floorplan's rows and macros.
SPARE_RADIUS ?= 22.5
SPARE_LEFS = $(firstword $(call setting,cell_lefs)) $(call setting,macro_lefs)

# The floorplan stage writes its DEF beside the database, so the rule hangs on the database.
$(STAGE_DIR)/spare_sites.tsv: $(STAGE_DIR)/floorplan.odb scripts/spare_sites.py
	python3 scripts/spare_sites.py --def $(STAGE_DIR)/floorplan.def --lef $(SPARE_LEFS) --halo $(call setting,macro_halo) \
	  --radius $(SPARE_RADIUS) --out $@

.PHONY: spare-sites spare-check
spare-sites: $(STAGE_DIR)/spare_sites.tsv
