# Report of the Vt-recovery ECO at each level, included from the top Makefile

OPENROAD ?= openroad
PYTHON ?= python3
VT_REPORT_THREADS ?= 4
VT_REPORT_DIR ?= build/report/vt
VT_REPORT_LEVELS ?= gtr_tile gtr_top

# Database folders before and after the recovery, each with 6_final.odb and its SPEF per corner
VT_TILE_BEFORE ?= $(or $(closed_gtr_tile),build/gtr_tile)
VT_TILE_AFTER ?= build/gtr_tile/vt
VT_TOP_BEFORE ?= $(or $(closed_gtr_top),build/gtr_top/eco)
VT_TOP_AFTER ?= build/gtr_top/vt

# The tile database inside each top, whose views/ folder times the top and whose own leakage
# stands for the tiles, since the views carry none
VT_TOP_TILE_BEFORE ?= build/gtr_tile
VT_TOP_TILE_AFTER ?= build/gtr_tile/vt

vt_report_figures = $(VT_REPORT_DIR)/figures

# Figures of one database; $(1) level, $(2) name of the figures, $(3) database folder, $(4) tile
# views for the top
define vt_report_measure
	@mkdir -p $(vt_report_figures)
	@echo "$(1): figures of $(3)"
	@rm -rf $(vt_report_figures)/$(2)
	@DESIGN=$(1) VT_DATABASE_DIR=$(3) VT_FIGURES_DIR=$(vt_report_figures)/$(2) TILE_VIEW_DIR=$(4) \
	  $(OPENROAD) -threads $(VT_REPORT_THREADS) -no_init -no_splash -exit flow/scripts/vt_report.tcl \
	  > $(vt_report_figures)/$(2).log 2>&1 || { tail -5 $(vt_report_figures)/$(2).log; exit 1; }
endef

.PHONY: vt-report vt-report-gtr_tile vt-report-gtr_top

vt-report: $(foreach level,$(VT_REPORT_LEVELS),vt-report-$(level))

vt-report-gtr_tile:
	@rm -f $(VT_REPORT_DIR)/gtr_tile.rst $(VT_REPORT_DIR)/gtr_tile.json
	$(call vt_report_measure,gtr_tile,gtr_tile_before,$(VT_TILE_BEFORE))
	$(call vt_report_measure,gtr_tile,gtr_tile_after,$(VT_TILE_AFTER))
	@$(PYTHON) flow/scripts/vt_report.py --level gtr_tile \
	  --before $(vt_report_figures)/gtr_tile_before --after $(vt_report_figures)/gtr_tile_after \
	  --out $(VT_REPORT_DIR)/gtr_tile

# The tile inside each top is measured again, so that the top's table does not depend on which
# tile databases the tile's own table was given.
vt-report-gtr_top:
	@rm -f $(VT_REPORT_DIR)/gtr_top.rst $(VT_REPORT_DIR)/gtr_top.json
	$(call vt_report_measure,gtr_top,gtr_top_before,$(VT_TOP_BEFORE),$(VT_TOP_TILE_BEFORE)/views)
	$(call vt_report_measure,gtr_top,gtr_top_after,$(VT_TOP_AFTER),$(VT_TOP_TILE_AFTER)/views)
	$(call vt_report_measure,gtr_tile,gtr_top_before_tile,$(VT_TOP_TILE_BEFORE))
	$(call vt_report_measure,gtr_tile,gtr_top_after_tile,$(VT_TOP_TILE_AFTER))
	@$(PYTHON) flow/scripts/vt_report.py --level gtr_top \
	  --before $(vt_report_figures)/gtr_top_before --after $(vt_report_figures)/gtr_top_after \
	  --tile-before $(vt_report_figures)/gtr_top_before_tile \
	  --tile-after $(vt_report_figures)/gtr_top_after_tile --out $(VT_REPORT_DIR)/gtr_top
