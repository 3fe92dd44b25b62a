# Release 1.1: the functional ECO (false-lock indicator) on the recovered tile, included from the
# top Makefile. The released RTL, model and bench stay as they are; eco/eco1.patch is applied to a
# copy of them in build/eco1/src, whose test cases are generated again by the patched model, and
# the patched tile is synthesized in that copy by the released synthesis script.

ECO1_SRC := build/eco1/src
eco1_sources := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.sh) designs/gtr_tile.json designs/gtr_top.json \
  flow/scripts/synth.tcl flow/gtr_tile/setup.tcl

build/eco1/src.sum: flow-force
	@flow/scripts/hash_inputs.sh $@ eco/eco1.patch $(eco1_sources)
$(ECO1_SRC)/patched: build/eco1/src.sum
	@echo "eco1: patched sources"
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/flow/scripts $(ECO1_SRC)/flow/gtr_tile
	@cp -r rtl model tb designs $(ECO1_SRC)/
	@cp flow/scripts/synth.tcl $(ECO1_SRC)/flow/scripts/ && cp flow/gtr_tile/setup.tcl $(ECO1_SRC)/flow/gtr_tile/
	@patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < eco/eco1.patch
	@cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py > ../cases.log 2>&1 || { tail -5 ../cases.log; exit 1; }
	@tail -1 build/eco1/cases.log
	@touch $@

$(ECO1_SRC)/build/gtr_tile/1_synth.v: $(ECO1_SRC)/patched
	@echo "eco1: gtr_tile synthesis of the patched RTL"
	@cd $(ECO1_SRC) && DESIGN=gtr_tile DESIGN_JSON=designs/gtr_tile.json TMPDIR=/tmp $(flow_time) $(YOSYS) \
	  -c flow/scripts/synth.tcl > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	@tail -1 build/eco1/synth.log

# The lock study of the patched model, with release 1.0's model beside it for the cold start
.PHONY: eco1-src eco1-synth eco1-study
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1_SRC)/build/gtr_tile/1_synth.v
eco1-study: $(ECO1_SRC)/patched
	$(PYTHON) $(ECO1_SRC)/model/check_model.py --base-model model/gtr_model.py

# The functional ECO on the recovered tile: the patch between the changed registers' old next-state
# nets and their D pins is synthesized on its own, then placed, routed and repaired on the
# routed database (flow/scripts/eco_function.tcl), and the final stage, the GDS and the views
# follow as for the other ECO rounds.
build/gtr_tile/eco1/patch.sum: eco/gtr_tile_eco1_patch.sv flow-force
	@flow/scripts/hash_inputs.sh $@ $< flow/scripts/eco_function_synth.tcl flow/gtr_tile/setup.tcl
build/gtr_tile/eco1/patch.v: build/gtr_tile/eco1/patch.sum
	@mkdir -p build/gtr_tile/logs
	@echo "gtr_tile: eco1 patch synthesis"
	@DESIGN=gtr_tile ECO_PATCH=eco/gtr_tile_eco1_patch.sv ECO_DIR=build/gtr_tile/eco1 TMPDIR=/tmp \
	  $(flow_time) $(YOSYS) -c flow/scripts/eco_function_synth.tcl > build/gtr_tile/logs/eco1_patch.log 2>&1 || \
	  { tail -20 build/gtr_tile/logs/eco1_patch.log; exit 1; }
	@tail -1 build/gtr_tile/logs/eco1_patch.log

build/gtr_tile/eco1/eco.sum: build/gtr_tile/vt/6_final.odb build/gtr_tile/eco1/patch.v flow-force
	@flow/scripts/hash_inputs.sh $@ $< build/gtr_tile/vt/6_final_SS.spef build/gtr_tile/vt/6_final_FF.spef \
	  build/gtr_tile/eco1/patch.v $(gtr_tile_settings) flow/scripts/eco_function.tcl
build/gtr_tile/eco1/eco1_route.odb build/gtr_tile/eco1/eco1_route.spef &: build/gtr_tile/eco1/eco.sum
	@mkdir -p build/gtr_tile/logs
	@echo "gtr_tile: eco1"
	@DESIGN=gtr_tile ECO_INPUT_DIR=build/gtr_tile/vt ECO_DIR=build/gtr_tile/eco1 $(flow_time) $(OPENROAD) \
	  -threads $(ROUTE_THREADS) -no_init -no_splash -exit flow/scripts/eco_function.tcl \
	  > build/gtr_tile/logs/eco1.log 2>&1 || { tail -20 build/gtr_tile/logs/eco1.log; exit 1; }
	@tail -1 build/gtr_tile/logs/eco1.log

# Vt swaps alone after the route, in a session of its own, because extraction drops the router's
# patches from the open database
build/gtr_tile/eco1/eco.odb: build/gtr_tile/eco1/eco1_route.odb flow/scripts/eco_function_timing.tcl flow/gtr_tile/eco.tcl
	@echo "gtr_tile: eco1 timing"
	@DESIGN=gtr_tile ECO_DIR=build/gtr_tile/eco1 $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) \
	  -no_init -no_splash -exit flow/scripts/eco_function_timing.tcl > build/gtr_tile/logs/eco1_timing.log 2>&1 || \
	  { tail -20 build/gtr_tile/logs/eco1_timing.log; exit 1; }
	@tail -1 build/gtr_tile/logs/eco1_timing.log

build/gtr_tile/eco1/6_final.odb build/gtr_tile/eco1/6_final.def &: build/gtr_tile/eco1/eco.odb flow/scripts/final.tcl
	@echo "gtr_tile: eco1 final"
	@DESIGN=gtr_tile FINAL_INPUT=$< FINAL_DIR=build/gtr_tile/eco1 $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) \
	  -no_init -no_splash -exit flow/scripts/final.tcl > build/gtr_tile/logs/eco1_final.log 2>&1 || \
	  { tail -20 build/gtr_tile/logs/eco1_final.log; exit 1; }
	@tail -1 build/gtr_tile/logs/eco1_final.log
build/gtr_tile/eco1/6_final.gds: build/gtr_tile/eco1/6_final.def flow/scripts/stream.py
	$(call flow_stream,gtr_tile,$<,$@,,eco1_gds)

build/gtr_tile/eco1/9_views.sum: build/gtr_tile/eco1/6_final.odb flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_tile_settings) flow/scripts/abstract.tcl
$(foreach view,$(TILE_VIEWS),$(subst build/gtr_tile/,build/gtr_tile/eco1/,$(view))) &: build/gtr_tile/eco1/9_views.sum
	$(call flow_run_openroad_corner,gtr_tile,9_views_eco1_SS,abstract,SS)
	$(call flow_run_openroad_corner,gtr_tile,9_views_eco1_TT,abstract,TT)
	$(call flow_run_openroad_corner,gtr_tile,9_views_eco1_FF,abstract,FF)
$(foreach view,$(TILE_VIEWS),$(subst build/gtr_tile/,build/gtr_tile/eco1/,$(view))): export ABSTRACT_DIR = build/gtr_tile/eco1

tile-eco1: build/gtr_tile/eco1/6_final.gds $(foreach view,$(TILE_VIEWS),$(subst build/gtr_tile/,build/gtr_tile/eco1/,$(view)))

# The top of release 1.1 is the recovered top, finished again with the ECO tile's views and
# streamed with its GDS; its own cells and wires do not change.
ECO1_TILE_VIEWS := $(foreach view,$(TILE_VIEWS),$(subst build/gtr_tile/,build/gtr_tile/eco1/,$(view)))

build/gtr_top/eco1/final.sum: build/gtr_top/vt/6_final.odb $(ECO1_TILE_VIEWS) flow-force
	@flow/scripts/hash_inputs.sh $@ $< $(gtr_top_settings) $(ECO1_TILE_VIEWS) flow/scripts/final.tcl
build/gtr_top/eco1/6_final.odb build/gtr_top/eco1/6_final.def &: build/gtr_top/eco1/final.sum
	@mkdir -p build/gtr_top/logs
	@echo "gtr_top: eco1 final"
	@DESIGN=gtr_top FINAL_INPUT=build/gtr_top/vt/6_final.odb FINAL_DIR=build/gtr_top/eco1 \
	  TILE_VIEW_DIR=build/gtr_tile/eco1/views $(flow_time) $(OPENROAD) -threads $(FLOW_THREADS) \
	  -no_init -no_splash -exit flow/scripts/final.tcl > build/gtr_top/logs/eco1_final.log 2>&1 || \
	  { tail -20 build/gtr_top/logs/eco1_final.log; exit 1; }
	@tail -1 build/gtr_top/logs/eco1_final.log
build/gtr_top/eco1/6_final.gds: build/gtr_top/eco1/6_final.def build/gtr_tile/eco1/6_final.gds flow/scripts/stream.py
	$(call flow_stream,gtr_top,$<,$@,fakeram_256x64,eco1_gds,eco1)

.PHONY: tile-eco1 top-eco1
top-eco1: build/gtr_top/eco1/6_final.gds

# Pictures of release 1.1's levels
runs/pictures/gtr_top_eco1.png: build/gtr_top/eco1/6_final.gds flow/scripts/picture.py
	@mkdir -p runs/pictures
	@$(KLAYOUT) -zz -rd gds_file=$< -rd out_file=$@ -rd top_layer=$(picture_top_layer_gtr_top) \
	  -rd outline_lefs="$(picture_outlines_gtr_top)" -r flow/scripts/picture.py \
	  > build/gtr_top/logs/eco1_picture.log 2>&1 || { tail -20 build/gtr_top/logs/eco1_picture.log; exit 1; }
	@tail -1 build/gtr_top/logs/eco1_picture.log
runs/pictures/gtr_tile_eco1.png: build/gtr_tile/eco1/6_final.gds flow/scripts/picture.py
	@mkdir -p runs/pictures
	@$(KLAYOUT) -zz -rd gds_file=$< -rd out_file=$@ -rd top_layer=$(picture_top_layer_gtr_tile) \
	  -r flow/scripts/picture.py > build/gtr_tile/logs/eco1_picture.log 2>&1 || \
	  { tail -20 build/gtr_tile/logs/eco1_picture.log; exit 1; }
	@tail -1 build/gtr_tile/logs/eco1_picture.log
