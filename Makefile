# Halling-GTR build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all tables cases bench early ci signoff views clean own-views own-views-vt

all: views

# generated tables and test cases
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# function checks on the RTL
bench:
	$(SIGNOFF) run signoff/gtr_top.toml --only lock,design,bench --out build/signoff/bench_top

-include flow/flow.mk
-include flow/eco1.mk
-include flow/handoff.mk
-include checks/checks.mk
-include flow/report.mk
-include formal/formal.mk

# The whole sign-off from a clean checkout: both levels, the top's timing ECO, both Vt
# recoveries, the four sign-off configurations, the project's own checks and the hand-off views. Run it as
# make -k -j 3 signoff, so that the tile's checks go on while the top is built. Every run and
# check writes its status to build/signoff/status, goes ahead when another fails, and the
# target fails at the end if any did. The top's two sign-off runs go one after the other,
# because the mutant proofs of each take up to 48 GB.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff_configs = gtr_tile gtr_top gtr_tile_vt gtr_top_vt gtr_tile_eco1 gtr_top_eco1
own_checks = fourstate floorplan scan flat flat_vt vt ir ir_vt floorplan_eco1 scan_eco1 flat_eco1 ir_eco1
status_dir = build/signoff/status

views: build/gtr_tile/6_final.gds tile-views $(closed_gtr_top)/6_final.gds

# $(1) name, $(2) commands; the status file holds the exit code
define signoff_step
	@mkdir -p $(status_dir)
	@echo "signoff: $(1) started $$(date -u +%H:%M:%S)"
	@( $(2) ) > build/signoff/$(1).log 2>&1; echo $$? > $(status_dir)/$(1)
	@echo "signoff: $(1) exit $$(cat $(status_dir)/$(1)) at $$(date -u +%H:%M:%S)"; tail -3 build/signoff/$(1).log
endef

signoff-gtr_tile: build/gtr_tile/6_final.gds
signoff-gtr_top: $(closed_gtr_top)/6_final.gds | build/gtr_top/vt/6_final.gds signoff-gtr_tile
signoff-gtr_tile_vt: build/gtr_tile/vt/6_final.gds | signoff-gtr_tile
signoff-gtr_top_vt: build/gtr_top/vt/6_final.gds | signoff-gtr_top signoff-gtr_tile_vt
signoff-gtr_tile_eco1: build/gtr_tile/eco1/6_final.gds build/eco1/src/build/gtr_tile/1_synth.v | signoff-gtr_tile_vt
signoff-gtr_top_eco1: build/gtr_top/eco1/6_final.gds | signoff-gtr_top_vt signoff-gtr_tile_eco1
signoff-%:
	$(call signoff_step,$*,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*)

own-fourstate:
	$(call signoff_step,own_fourstate,bash tb/fourstate.sh)

own-floorplan: build/gtr_tile/6_final.odb $(closed_gtr_top)/6_final.odb
	$(call signoff_step,own_floorplan,$(MAKE) --no-print-directory tile-check-final && $(MAKE) --no-print-directory top-check-final)

own-views: build/gtr_tile/6_final.odb $(closed_gtr_top)/6_final.odb
	@$(MAKE) --no-print-directory check-views CHECK_STAGE=final

own-views-vt: build/gtr_tile/vt/6_final.odb build/gtr_top/vt/6_final.odb
	@$(MAKE) --no-print-directory check-views CHECK_STAGE=final CHECK_RECOVERY=1

own-scan: own-views
	$(call signoff_step,own_scan,$(MAKE) --no-print-directory check-scan CHECK_STAGE=final)

own-flat: own-views
	$(call signoff_step,own_flat,$(MAKE) --no-print-directory check-flat CHECK_STAGE=final && \
	  $(MAKE) --no-print-directory check-clocks CHECK_STAGE=final)

own-flat_vt: own-views-vt
	$(call signoff_step,own_flat_vt,$(MAKE) --no-print-directory check-flat CHECK_STAGE=final CHECK_RECOVERY=1 && \
	  $(MAKE) --no-print-directory check-clocks CHECK_STAGE=final CHECK_RECOVERY=1)

own-vt: build/gtr_tile/vt/6_final.odb build/gtr_top/vt/6_final.odb build/gtr_tile/eco1/6_final.odb \
  build/gtr_top/eco1/6_final.odb
	$(call signoff_step,own_vt,$(MAKE) --no-print-directory check-vt CHECK_STAGE=final && \
	  $(MAKE) --no-print-directory check-vt CHECK_STAGE=final CHECK_RECOVERY=1 && \
	  $(MAKE) --no-print-directory check-vt CHECK_STAGE=final CHECK_RECOVERY=eco1)

own-ir: signoff-gtr_tile signoff-gtr_top
	$(call signoff_step,own_ir,$(PYTHON) checks/ir_sum.py --tile build/signoff/gtr_tile/report.json \
	  --top build/signoff/gtr_top/report.json)

own-ir_vt: signoff-gtr_tile_vt signoff-gtr_top_vt
	$(call signoff_step,own_ir_vt,$(PYTHON) checks/ir_sum.py --tile build/signoff/gtr_tile_vt/report.json \
	  --top build/signoff/gtr_top_vt/report.json)

# Release 1.1's pair: the ECO tile under the recovered top
own-views-eco1: build/gtr_tile/eco1/6_final.odb build/gtr_top/eco1/6_final.odb
	@$(MAKE) --no-print-directory check-views CHECK_STAGE=final CHECK_RECOVERY=eco1

own-floorplan_eco1: build/gtr_tile/eco1/6_final.odb build/gtr_top/eco1/6_final.odb
	$(call signoff_step,own_floorplan_eco1,tile=0; top=0; $(MAKE) --no-print-directory flow-check-database \
	  CHECK_DESIGN=gtr_tile CHECK_DATABASE=build/gtr_tile/eco1/6_final.odb || tile=$$?; \
	  $(MAKE) --no-print-directory flow-check-database CHECK_DESIGN=gtr_top CHECK_DATABASE=build/gtr_top/eco1/6_final.odb \
	  || top=$$?; exit $$((tile | top)))

own-scan_eco1: own-views-eco1
	$(call signoff_step,own_scan_eco1,$(MAKE) --no-print-directory check-scan CHECK_STAGE=final CHECK_RECOVERY=eco1)

own-flat_eco1: own-views-eco1
	$(call signoff_step,own_flat_eco1,$(MAKE) --no-print-directory check-flat CHECK_STAGE=final CHECK_RECOVERY=eco1 && \
	  $(MAKE) --no-print-directory check-clocks CHECK_STAGE=final CHECK_RECOVERY=eco1)

own-ir_eco1: signoff-gtr_tile_eco1 signoff-gtr_top_eco1
	$(call signoff_step,own_ir_eco1,$(PYTHON) checks/ir_sum.py --tile build/signoff/gtr_tile_eco1/report.json \
	  --top build/signoff/gtr_top_eco1/report.json)

# The hand-off views of both recovered levels and of release 1.1's levels, once their databases
# are built
own-handoff: build/gtr_tile/vt/6_final.gds build/gtr_top/vt/6_final.gds build/gtr_tile/eco1/6_final.gds \
  build/gtr_top/eco1/6_final.gds
	$(call signoff_step,own_handoff,$(MAKE) --no-print-directory handoff && \
	  $(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_eco1 \
	  HANDOFF_TILE_SOURCE=build/gtr_tile/eco1 HANDOFF_TOP_SOURCE=build/gtr_top/eco1)

signoff: $(foreach config,$(signoff_configs),signoff-$(config)) $(foreach check,$(own_checks),own-$(check)) own-handoff
	@failed=0; for name in $(signoff_configs) $(foreach check,$(own_checks),own_$(check)) own_handoff; do \
	  code=$$(cat $(status_dir)/$$name 2>/dev/null || echo missing); echo "$$name: exit $$code"; \
	  test "$$code" = 0 || failed=$$((failed + 1)); done; \
	  echo "signoff: $$failed runs failed"; test $$failed -eq 0

clean:
	rm -rf build/gtr_tile build/gtr_top build/signoff

# landing checks, as CI runs them
ci:
	PYTHON=$(PYTHON) bash scripts/ci.sh
