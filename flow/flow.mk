# Implementation flow: make targets for gtr_tile and gtr_top, included from the top Makefile

FLOW_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
GTR_TILE_JSON ?= designs/gtr_tile.json
GTR_TOP_JSON ?= designs/gtr_top.json

flow_time = /usr/bin/time -f 'elapsed %e s, peak %M kB'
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
	@DESIGN=$(1) $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit \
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

# Stages of one block; $(1) block, $(2) design JSON, $(3) inputs from other blocks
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
endef

# Abstract views of the placed tile, one session for each corner
TILE_VIEWS := build/gtr_tile/gtr_tile.lef $(foreach corner,SS TT FF,build/gtr_tile/gtr_tile_$(corner).lib)

$(eval $(call flow_block,gtr_tile,$(GTR_TILE_JSON),))
$(eval $(call flow_block,gtr_top,$(GTR_TOP_JSON),$(TILE_VIEWS)))

build/gtr_tile/6_abstract.sum: build/gtr_tile/5_2_place.odb flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_tile_settings) flow/scripts/abstract.tcl
$(TILE_VIEWS) &: build/gtr_tile/6_abstract.sum
	$(call flow_run_openroad_corner,gtr_tile,6_abstract_SS,abstract,SS)
	$(call flow_run_openroad_corner,gtr_tile,6_abstract_TT,abstract,TT)
	$(call flow_run_openroad_corner,gtr_tile,6_abstract_FF,abstract,FF)

# Stage targets
.PHONY: tile-synth tile-floorplan tile-power tile-scan tile-global tile-place tile-abstract
tile-synth: build/gtr_tile/1_synth.v
tile-floorplan: build/gtr_tile/2_floorplan.odb
tile-power: build/gtr_tile/3_power.odb
tile-scan: build/gtr_tile/4_scan.odb
tile-global: build/gtr_tile/5_1_global.odb
tile-place: build/gtr_tile/5_2_place.odb
tile-abstract: $(TILE_VIEWS)

.PHONY: top-synth top-floorplan top-power top-scan top-global top-place
top-synth: build/gtr_top/1_synth.v
top-floorplan: build/gtr_top/2_floorplan.odb
top-power: build/gtr_top/3_power.odb
top-scan: build/gtr_top/4_scan.odb
top-global: build/gtr_top/5_1_global.odb
top-place: build/gtr_top/5_2_place.odb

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

# The check must fail on a database with one pin moved to the wrong edge.
flow-check-fails: build/gtr_tile/5_1_global.odb
	@mkdir -p build/gtr_tile/logs
	@if DESIGN=gtr_tile DATABASE=$< MUTATE=pin_side $(OPENROAD) -threads $(FLOW_THREADS) -no_init \
	  -no_splash -exit checks/floorplan.tcl > build/gtr_tile/logs/check_fails.log 2>&1; then \
	  echo "the check passed a pin on the wrong edge"; exit 1; fi
	@grep "^FAIL pins:sides" build/gtr_tile/logs/check_fails.log
