# Implementation flow: make targets for gtr_tile and gtr_top, included from the top Makefile

FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
KLAYOUT ?= klayout
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
GTR_TILE_JSON ?= designs/gtr_tile.json
GTR_TOP_JSON ?= designs/gtr_top.json

flow_time = /usr/bin/time -f 'elapsed %e s, peak %M kB'
# LEF and GDS of the cells, and of the hardened blocks at the top; $(2) is vt for the recovered
# top, which holds the recovered tile
flow_tile_dir = build/gtr_tile$(if $(filter vt,$(1)),/$(1))
flow_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(if $(filter gtr_top,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(call flow_tile_dir,$(2))/views/gtr_tile.lef)
flow_gds = $(foreach flavor,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
  $(if $(filter gtr_top,$(1)),$(call flow_tile_dir,$(2))/6_final.gds)

design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: flow-force
flow-force:

# Yosys or OpenROAD for one stage, logged under build/BLOCK/logs
# $(1) block, $(2) stage, $(3) design JSON (Yosys) or stage script (OpenROAD)
define flow_run_yosys
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@DESIGN=$(1) DESIGN_JSON=$(3) $(flow_time) $(YOSYS) -c flow/scripts/synth.tcl \
	  > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@tail -1 build/$(1)/logs/$(2).log
endef

define flow_run_openroad
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@DESIGN=$(1) $(flow_time) $(OPENROAD) -threads $(or $(4),$(FLOW_THREADS)) -no_init -no_splash -exit \
	  flow/scripts/$(3).tcl > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@tail -1 build/$(1)/logs/$(2).log
endef

define flow_run_openroad_corner
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@DESIGN=$(1) VIEW_CORNER=$(4) $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  flow/scripts/$(3).tcl > build/$(1)/logs/$(2).log 2>&1 || { tail -20 build/$(1)/logs/$(2).log; exit 1; }
	@tail -1 build/$(1)/logs/$(2).log
endef

# The final stage and the GDS of an ECO's database; $(1) block, $(2) eco or vt, $(3) and $(4) as
# in flow_block's $(4) and $(5)
flow_eco_input = $(if $(filter vt,$(1)),eco/vt_recovery,$(1)/eco)
define flow_eco_final
build/$(1)/$(2)/6_final.odb build/$(1)/$(2)/6_final.def &: build/$(1)/$(call flow_eco_input,$(2)).odb \
  flow/scripts/final.tcl
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2) final"
	@DESIGN=$(1) FINAL_INPUT=$$< FINAL_DIR=build/$(1)/$(2) $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) \
	  -no_init -no_splash -exit flow/scripts/final.tcl > build/$(1)/logs/$(2)_final.log 2>&1 || \
	  { tail -20 build/$(1)/logs/$(2)_final.log; exit 1; }
	@tail -1 build/$(1)/logs/$(2)_final.log

build/$(1)/$(2)/6_final.gds: build/$(1)/$(2)/6_final.def flow/scripts/stream.py $(3)
	$$(call flow_stream,$(1),$$<,$$@,$(4),$(2)_gds,$(2))
endef

# KLayout stream of a DEF; $(1) block, $(2) DEF, $(3) GDS, $(4) black boxes, $(5) log name,
# $(6) vt for the recovered top
define flow_stream
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(5)"
	@$(flow_time) $(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(2) \
	  -rd lef_files="$(call flow_lefs,$(1),$(6))" -rd gds_files="$(call flow_gds,$(1),$(6))" \
	  -rd black_boxes="$(4)" -rd out_file=$(3).tmp -r flow/scripts/stream.py \
	  > build/$(1)/logs/$(5).log 2>&1 || { tail -20 build/$(1)/logs/$(5).log; exit 1; }
	@mv $(3).tmp $(3)
	@tail -2 build/$(1)/logs/$(5).log
endef

# Stages of one block; $(1) block, $(2) design JSON, $(3) inputs from other blocks, $(4) GDS of
# hardened blocks, $(5) cells without layout, $(6) views and GDS of the recovered hardened blocks
define flow_block
$(1)_settings := flow/scripts/common.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl \
  $(wildcard constraints/$(1)/*.sdc) $(3)

build/$(1)/1_synth.sum: flow-force
	@flow/scripts/hash_inputs.sh $$@ flow/scripts/synth.tcl flow/$(1)/setup.tcl $(2) \
	  $$(call design_files,$(2))
build/$(1)/1_synth.v: build/$(1)/1_synth.sum
	$$(call flow_run_yosys,$(1),1_synth,$(2))

build/$(1)/2_floorplan.sum: build/$(1)/1_synth.v $(3) flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/floorplan.tcl flow/$(1)/floorplan.tcl
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.sum
	$$(call flow_run_openroad,$(1),2_floorplan,floorplan)

build/$(1)/3_power.sum: build/$(1)/2_floorplan.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/power.tcl flow/$(1)/power.tcl
build/$(1)/3_power.odb: build/$(1)/3_power.sum
	$$(call flow_run_openroad,$(1),3_power,power)

build/$(1)/4_scan.sum: build/$(1)/3_power.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/scan.tcl
build/$(1)/4_scan.odb: build/$(1)/4_scan.sum
	$$(call flow_run_openroad,$(1),4_scan,scan)

build/$(1)/5_1_global.sum: build/$(1)/4_scan.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/global_place.tcl \
	  flow/scripts/stitch.tcl
build/$(1)/5_1_global.odb: build/$(1)/5_1_global.sum
	$$(call flow_run_openroad,$(1),5_1_global,global_place)

build/$(1)/5_2_place.sum: build/$(1)/5_1_global.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/place.tcl
build/$(1)/5_2_place.odb: build/$(1)/5_2_place.sum
	$$(call flow_run_openroad,$(1),5_2_place,place)

build/$(1)/6_cts.sum: build/$(1)/5_2_place.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/cts.tcl
build/$(1)/6_cts.odb: build/$(1)/6_cts.sum
	$$(call flow_run_openroad,$(1),6_cts,cts)

build/$(1)/7_1_global_route.sum: build/$(1)/6_cts.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/global_route.tcl
build/$(1)/7_1_global_route.odb: build/$(1)/7_1_global_route.sum
	$$(call flow_run_openroad,$(1),7_1_global_route,global_route)

build/$(1)/7_2_route.sum: build/$(1)/7_1_global_route.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/detail_route.tcl
build/$(1)/7_2_route.odb: build/$(1)/7_2_route.sum
	$$(call flow_run_openroad,$(1),7_2_route,detail_route,$(ROUTE_THREADS))

# The final stage writes the database under the name that sign-off reads.
build/$(1)/8_final.sum: build/$(1)/7_2_route.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/final.tcl
build/$(1)/6_final.odb build/$(1)/6_final.def &: build/$(1)/8_final.sum
	$$(call flow_run_openroad,$(1),8_final,final)

build/$(1)/6_final.gds: build/$(1)/6_final.def flow/scripts/stream.py $(4)
	$$(call flow_stream,$(1),$$<,$$@,$(5),8_gds)

# ECO rounds on the routed database, each finished by the final stage in a folder of its own:
# a timing round (eco) and the Vt recovery (vt)
build/$(1)/eco/eco.sum: build/$(1)/6_final.odb flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) flow/scripts/eco.tcl flow/scripts/eco_clock.tcl \
	  flow/$(1)/eco.tcl
build/$(1)/eco/eco.odb: build/$(1)/eco/eco.sum
	$$(call flow_run_openroad,$(1),eco,eco,$(ROUTE_THREADS))
build/$(1)/vt/vt.sum: $(closed_$(1))/6_final.odb $(6) flow-force
	@flow/scripts/hash_inputs.sh $$@ $$< $$($(1)_settings) $(6) flow/scripts/vt_recovery.tcl flow/$(1)/eco.tcl
build/$(1)/eco/vt_recovery.odb: private export VT_INPUT_DIR = $(closed_$(1))
build/$(1)/eco/vt_recovery.odb: build/$(1)/vt/vt.sum
	$$(call flow_run_openroad,$(1),vt_recovery,vt_recovery)

$(eval $(call flow_eco_final,$(1),eco,$(4),$(5)))
$(eval $(call flow_eco_final,$(1),vt,$(if $(6),$(filter %.gds,$(6)),$(4)),$(5)))

runs/pictures/$(1).png: $(closed_$(1))/6_final.gds flow/scripts/picture.py
	@mkdir -p runs/pictures
	@$(KLAYOUT) -zz -rd gds_file=$$< -rd out_file=$$@ -rd top_layer=$$(picture_top_layer_$(1)) \
	  -rd outline_lefs="$$(picture_outlines_$(1))" -r flow/scripts/picture.py \
	  > build/$(1)/logs/8_picture.log 2>&1 || { tail -20 build/$(1)/logs/8_picture.log; exit 1; }
	@tail -1 build/$(1)/logs/8_picture.log
endef

# The closed database of each block, which sign-off, the views and the Vt recovery read: the
# tile closes in the base flow, the top after two timing ECO rounds on the extracted parasitics.
# The first makes the top's edits and repairs, and the second repairs hold again on the
# parasitics of the first one's routing.
closed_gtr_tile = build/gtr_tile
closed_gtr_top = build/gtr_top/eco2

# The top's M7 to M9 carry the power grid, which would hide the floorplan in its picture.
picture_top_layer_gtr_tile = 90
picture_top_layer_gtr_top = 60
# The top's picture draws the outlines of the tiles and SRAMs over the metals.
picture_outlines_gtr_tile =
picture_outlines_gtr_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef build/gtr_tile/views/gtr_tile.lef

# Views of the routed tile, one session for each corner
TILE_LEF := build/gtr_tile/views/gtr_tile.lef
TILE_VIEWS := $(TILE_LEF) $(foreach corner,SS TT FF,build/gtr_tile/views/gtr_tile_$(corner).lib)

# The recovered tile's views, which the recovered top reads
TILE_VT_VIEWS := $(foreach view,$(TILE_VIEWS),$(subst build/gtr_tile/,build/gtr_tile/vt/,$(view)))

$(eval $(call flow_block,gtr_tile,$(GTR_TILE_JSON),,,))
$(eval $(call flow_block,gtr_top,$(GTR_TOP_JSON),$(TILE_VIEWS),build/gtr_tile/6_final.gds,fakeram_256x64,\
  $(TILE_VT_VIEWS) build/gtr_tile/vt/6_final.gds))

build/gtr_top/eco/vt_recovery.odb build/gtr_top/vt/6_final.odb build/gtr_top/vt/6_final.def: \
  private export TILE_VIEW_DIR = build/gtr_tile/vt/views

# The top's second timing round, a hold repair on the first round's routed database
build/gtr_top/eco2/eco.sum: build/gtr_top/eco/6_final.odb flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_top_settings) flow/scripts/eco_hold.tcl flow/gtr_top/eco.tcl
build/gtr_top/eco2/eco.odb: build/gtr_top/eco2/eco.sum
	$(call flow_run_openroad,gtr_top,eco2,eco_hold,$(ROUTE_THREADS))
$(eval $(call flow_eco_final,gtr_top,eco2,build/gtr_tile/6_final.gds,fakeram_256x64))

build/gtr_tile/9_views.sum: build/gtr_tile/6_final.odb flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_tile_settings) flow/scripts/abstract.tcl
$(TILE_VIEWS) &: build/gtr_tile/9_views.sum
	$(call flow_run_openroad_corner,gtr_tile,9_views_SS,abstract,SS)
	$(call flow_run_openroad_corner,gtr_tile,9_views_TT,abstract,TT)
	$(call flow_run_openroad_corner,gtr_tile,9_views_FF,abstract,FF)

build/gtr_tile/vt/9_views.sum: build/gtr_tile/vt/6_final.odb flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_tile_settings) flow/scripts/abstract.tcl
$(TILE_VT_VIEWS) &: build/gtr_tile/vt/9_views.sum
	$(call flow_run_openroad_corner,gtr_tile,9_views_vt_SS,abstract,SS)
	$(call flow_run_openroad_corner,gtr_tile,9_views_vt_TT,abstract,TT)
	$(call flow_run_openroad_corner,gtr_tile,9_views_vt_FF,abstract,FF)
$(TILE_VT_VIEWS): private export ABSTRACT_DIR = build/gtr_tile/vt

# Stage targets
.PHONY: tile-synth tile-floorplan tile-power tile-scan tile-global tile-place tile-cts tile-groute \
  tile-route tile-final tile-gds tile-picture tile-abstract tile-views tile-eco tile-vt tile-vt-views
tile-synth: build/gtr_tile/1_synth.v
tile-floorplan: build/gtr_tile/2_floorplan.odb
tile-power: build/gtr_tile/3_power.odb
tile-scan: build/gtr_tile/4_scan.odb
tile-global: build/gtr_tile/5_1_global.odb
tile-place: build/gtr_tile/5_2_place.odb
tile-cts: build/gtr_tile/6_cts.odb
tile-groute: build/gtr_tile/7_1_global_route.odb
tile-route: build/gtr_tile/7_2_route.odb
tile-final: build/gtr_tile/6_final.odb
tile-gds: build/gtr_tile/6_final.gds
tile-picture: runs/pictures/gtr_tile.png
tile-abstract: $(TILE_VIEWS)

tile-views: $(TILE_VIEWS)
tile-vt-views: $(TILE_VT_VIEWS)
tile-eco: build/gtr_tile/eco/6_final.gds
tile-vt: build/gtr_tile/vt/6_final.gds

.PHONY: top-synth top-floorplan top-power top-scan top-global top-place top-cts top-groute \
  top-route top-final top-gds top-picture top-eco top-vt
top-synth: build/gtr_top/1_synth.v
top-floorplan: build/gtr_top/2_floorplan.odb
top-power: build/gtr_top/3_power.odb
top-scan: build/gtr_top/4_scan.odb
top-global: build/gtr_top/5_1_global.odb
top-place: build/gtr_top/5_2_place.odb
top-cts: build/gtr_top/6_cts.odb
top-groute: build/gtr_top/7_1_global_route.odb
top-route: build/gtr_top/7_2_route.odb
top-final: build/gtr_top/6_final.odb
top-gds: build/gtr_top/6_final.gds
top-picture: runs/pictures/gtr_top.png
top-eco: build/gtr_top/eco2/6_final.gds
top-vt: build/gtr_top/vt/6_final.gds

.DELETE_ON_ERROR:

# Floorplan and scan targets on a block's database
# $(1) block, $(2) database
define flow_check
	@mkdir -p build/$(1)/logs
	@DESIGN=$(1) DATABASE=$(2) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
	  checks/floorplan.tcl > build/$(1)/logs/check.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|note:|Error)|passed," build/$(1)/logs/check.log; exit $$status
endef

# CI: the tile through global placement and its checks. The stages stop on an SDC warning, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin.
.PHONY: tile-ci tile-check top-check flow-check-fails
tile-ci: build/gtr_tile/5_1_global.odb
	$(call flow_check,gtr_tile,build/gtr_tile/5_1_global.odb)

tile-check: build/gtr_tile/5_2_place.odb
	$(call flow_check,gtr_tile,$<)

top-check: build/gtr_top/5_2_place.odb
	$(call flow_check,gtr_top,$<)

# The same targets on the closed databases, which make signoff runs
.PHONY: tile-check-final top-check-final
tile-check-final: $(closed_gtr_tile)/6_final.odb
	$(call flow_check,gtr_tile,$<)

top-check-final: $(closed_gtr_top)/6_final.odb
	$(call flow_check,gtr_top,$<)

# The check must fail on a database with one pin moved to the wrong edge, and on one whose
# outline is not the frozen one.
flow-check-fails: build/gtr_tile/5_1_global.odb
	@mkdir -p build/gtr_tile/logs
	@if DESIGN=gtr_tile DATABASE=$< MUTATE=pin_side $(OPENROAD) -threads $(FLOW_THREADS) -no_init \
	  -no_splash -exit checks/floorplan.tcl > build/gtr_tile/logs/check_fails.log 2>&1; then \
	  echo "the check passed a pin on the wrong edge"; exit 1; fi
	@grep "^FAIL pins:sides" build/gtr_tile/logs/check_fails.log
	@if DESIGN=gtr_tile DATABASE=$< MUTATE=outline $(OPENROAD) -threads $(FLOW_THREADS) -no_init \
	  -no_splash -exit checks/floorplan.tcl > build/gtr_tile/logs/check_fails_outline.log 2>&1; then \
	  echo "the check passed an outline that is not the frozen one"; exit 1; fi
	@grep "^FAIL outline" build/gtr_tile/logs/check_fails_outline.log
