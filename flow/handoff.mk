# Hand-off views of both levels from their recovered databases, included from the top Makefile
# make handoff builds the views of HANDOFF_LEVELS into HANDOFF_DIR/LEVEL and writes
# HANDOFF_DIR/MANIFEST.tsv. It never builds a database, and a missing one stops it.

HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS ?= gtr_tile gtr_top
HANDOFF_TILE_SOURCE ?= build/gtr_tile/vt
HANDOFF_TOP_SOURCE ?= build/gtr_top/vt

handoff_source_gtr_tile = $(HANDOFF_TILE_SOURCE)
handoff_source_gtr_top = $(HANDOFF_TOP_SOURCE)
handoff_work = $(HANDOFF_DIR)/work
handoff_logs = $(HANDOFF_DIR)/logs
handoff_tile = $(HANDOFF_DIR)/gtr_tile/gtr_tile
handoff_sram = fakeram_256x64
handoff_corners = SS TT FF
handoff_modes = func shift

# The tile hands on the GDS that the flow streamed; the top is streamed again from its DEF.
handoff_database_gtr_tile = 6_final.odb 6_final.gds $(foreach corner,$(handoff_corners),6_final_$(corner).spef)
handoff_database_gtr_top = 6_final.odb 6_final.def $(foreach corner,$(handoff_corners),6_final_$(corner).spef)

# $(1) level
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v _pg.v \
  $(foreach corner,$(handoff_corners),_$(corner).lib _$(corner).spef) $(foreach mode,$(handoff_modes),_$(mode).sdc))

# One OpenROAD session; $(1) level, $(2) log name, $(3) script, $(4) settings. The top reads the
# tile views of this hand-off, whose GDS it carries.
define handoff_openroad
	@mkdir -p $(handoff_logs)
	@echo "handoff $(1): $(2)"
	@DESIGN=$(1) HANDOFF_SOURCE=$(handoff_source_$(1)) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	  TILE_VIEW_DIR=$(HANDOFF_DIR)/gtr_tile $(4) $(flow_time) $(OPENROAD) -threads $(HANDOFF_THREADS) \
	  -no_init -no_splash -exit flow/scripts/handoff_$(3).tcl > $(handoff_logs)/$(1)_$(2).log 2>&1 || \
	  { tail -20 $(handoff_logs)/$(1)_$(2).log; exit 1; }
	@tail -1 $(handoff_logs)/$(1)_$(2).log
endef

# Commit and state of the working tree. Every view depends on it, so that the manifest can name
# the commit of every file; it is rewritten only when it changes.
$(handoff_work)/state.txt: flow-force
	@mkdir -p $(@D)
	@commit=$$(git rev-parse HEAD) && status=$$(git status --porcelain) || exit 1; \
	  printf 'commit %s\ntree %s\n' $$commit $$(test -z "$$status" && echo clean || echo modified) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Views of one level; $(1) level, $(2) views of other levels that its sessions read
define handoff_level
$(handoff_work)/$(1).sum: $(handoff_work)/state.txt flow-force
	@flow/scripts/hash_inputs.sh $$@ $(addprefix $(handoff_source_$(1))/,$(handoff_database_$(1))) $$< || \
	  { echo "handoff $(1): database files missing in $(handoff_source_$(1))"; exit 1; }

$(1)_handoff_inputs = $(handoff_work)/$(1).sum flow/scripts/common.tcl flow/scripts/handoff_common.tcl \
  flow/$(1)/setup.tcl $(wildcard constraints/$(1)/*.sdc constraints/$(1)/views/*.sdc)

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_SS.lib &: $$($(1)_handoff_inputs) \
  flow/scripts/handoff_views.tcl flow/scripts/handoff_lef.tcl $(filter %_SS.lib,$(2))
	$$(call handoff_openroad,$(1),views_SS,views,VIEW_CORNER=SS)

$(HANDOFF_DIR)/$(1)/$(1)_TT.lib: $$($(1)_handoff_inputs) flow/scripts/handoff_views.tcl $(filter %_TT.lib,$(2))
	$$(call handoff_openroad,$(1),views_TT,views,VIEW_CORNER=TT)

$(HANDOFF_DIR)/$(1)/$(1)_FF.lib: $$($(1)_handoff_inputs) flow/scripts/handoff_views.tcl $(filter %_FF.lib,$(2))
	$$(call handoff_openroad,$(1),views_FF,views,VIEW_CORNER=FF)

$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: $$($(1)_handoff_inputs) flow/scripts/handoff_netlist.tcl
	$$(call handoff_openroad,$(1),netlist,netlist)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $$($(1)_handoff_inputs) flow/scripts/handoff_sdc.tcl $(2)
	$$(call handoff_openroad,$(1),sdc_$$*,sdc,HANDOFF_MODE=$$*)

# ASAP7 has one set of extraction rules, so the three corners' SPEF files are the same.
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(handoff_work)/$(1).sum
	@mkdir -p $$(@D)
	@cp $(handoff_source_$(1))/6_final_$$*.spef $$@.tmp
	@mv $$@.tmp $$@

.PHONY: handoff-$(subst gtr_,,$(1))
handoff-$(subst gtr_,,$(1)): $(call handoff_views,$(1))
endef

$(eval $(call handoff_level,gtr_tile,))
$(eval $(call handoff_level,gtr_top,$(handoff_tile).lef $(foreach corner,$(handoff_corners),$(handoff_tile)_$(corner).lib)))

$(handoff_tile).gds: $(handoff_work)/gtr_tile.sum
	@mkdir -p $(@D)
	@cp $(HANDOFF_TILE_SOURCE)/6_final.gds $@.tmp
	@mv $@.tmp $@

# The kit ships the SRAM as LEF, a typical Liberty and a Verilog model, with no layout. The top's
# GDS therefore holds the SRAM's abstract from its LEF (outline and pins), so that no cell is
# empty, and the chip replaces that cell by name with the real macro.
$(handoff_work)/$(handoff_sram).gds: $(PLATFORM_DIR)/lef/$(handoff_sram).lef flow/scripts/handoff_macro_gds.py
	@mkdir -p $(handoff_logs)
	@$(KLAYOUT) -zz -rd lef_files=$< -rd cells=$(handoff_sram) -rd out_file=$@.tmp \
	  -r flow/scripts/handoff_macro_gds.py > $(handoff_logs)/gtr_top_sram_gds.log 2>&1 || \
	  { tail -20 $(handoff_logs)/gtr_top_sram_gds.log; exit 1; }
	@mv $@.tmp $@

# The top carries the tile of this hand-off. The stream refuses any cell without layout, but
# KLayout then ends with status 0, so the missing GDS is what stops the step.
$(HANDOFF_DIR)/gtr_top/gtr_top.gds: $(handoff_work)/gtr_top.sum $(handoff_tile).gds $(handoff_tile).lef \
  $(handoff_work)/$(handoff_sram).gds flow/scripts/stream.py
	@mkdir -p $(@D) $(handoff_logs)
	@echo "handoff gtr_top: gds"
	@$(flow_time) $(KLAYOUT) -zz -rd design=gtr_top -rd def_file=$(HANDOFF_TOP_SOURCE)/6_final.def \
	  -rd lef_files="$(call flow_lefs,gtr_tile) $(PLATFORM_DIR)/lef/$(handoff_sram).lef $(handoff_tile).lef" \
	  -rd gds_files="$(call flow_gds,gtr_tile) $(handoff_tile).gds $(handoff_work)/$(handoff_sram).gds" \
	  -rd black_boxes= -rd out_file=$@.tmp -r flow/scripts/stream.py > $(handoff_logs)/gtr_top_gds.log 2>&1 || \
	  { tail -20 $(handoff_logs)/gtr_top_gds.log; exit 1; }
	@mv $@.tmp $@ || { tail -20 $(handoff_logs)/gtr_top_gds.log; exit 1; }
	@tail -2 $(handoff_logs)/gtr_top_gds.log

# Written on every run, from the views as they stand
handoff_all_views = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

$(HANDOFF_DIR)/MANIFEST.tsv: $(handoff_all_views) $(handoff_work)/state.txt flow/scripts/handoff_manifest.py flow-force
	@$(PYTHON) flow/scripts/handoff_manifest.py --state $(handoff_work)/state.txt --out $@ \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) $(handoff_source_$(level)) $(call handoff_views,$(level)))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# One session at a time, so that HANDOFF_THREADS bounds the whole hand-off.
.NOTPARALLEL: handoff $(HANDOFF_DIR)/MANIFEST.tsv $(call handoff_views,gtr_tile) $(call handoff_views,gtr_top)
