# Halling-GTR build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all tables cases bench powerup early ci signoff signoff-summary views clean own-views own-views-vt

all: views

# generated tables and test cases
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

# function checks on the RTL
bench:
	$(SIGNOFF) run signoff/gtr_top.toml --only lock,design,bench --out build/signoff/bench_top

powerup:
	bash tb/powerup.sh

-include flow/flow.mk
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
signoff_configs = gtr_tile gtr_top gtr_tile_vt gtr_top_vt
own_checks = fourstate powerup floorplan scan flat flat_vt vt ir ir_vt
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
signoff-%:
	$(call signoff_step,$*,$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$*)

own-fourstate:
	$(call signoff_step,own_fourstate,bash tb/fourstate.sh)

own-powerup:
	$(call signoff_step,own_powerup,bash tb/powerup.sh)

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

own-vt: build/gtr_tile/vt/6_final.odb build/gtr_top/vt/6_final.odb
	$(call signoff_step,own_vt,$(MAKE) --no-print-directory check-vt CHECK_STAGE=final && \
	  $(MAKE) --no-print-directory check-vt CHECK_STAGE=final CHECK_RECOVERY=1)

own-ir: signoff-gtr_tile signoff-gtr_top
	$(call signoff_step,own_ir,$(PYTHON) checks/ir_sum.py --tile build/signoff/gtr_tile/report.json \
	  --top build/signoff/gtr_top/report.json)

own-ir_vt: signoff-gtr_tile_vt signoff-gtr_top_vt
	$(call signoff_step,own_ir_vt,$(PYTHON) checks/ir_sum.py --tile build/signoff/gtr_tile_vt/report.json \
	  --top build/signoff/gtr_top_vt/report.json)

# The hand-off views of both recovered levels, once their databases are built
own-handoff: build/gtr_tile/vt/6_final.gds build/gtr_top/vt/6_final.gds
	$(call signoff_step,own_handoff,$(MAKE) --no-print-directory handoff)

signoff: $(foreach config,$(signoff_configs),signoff-$(config)) $(foreach check,$(own_checks),own-$(check)) own-handoff
	@$(MAKE) --no-print-directory signoff-summary

# The verdict of every step from its status file, also after steps run one by one
signoff-summary:
	@failed=0; for name in $(signoff_configs) $(foreach check,$(own_checks),own_$(check)) own_handoff; do \
	  code=$$(cat $(status_dir)/$$name 2>/dev/null || echo missing); echo "$$name: exit $$code"; \
	  test "$$code" = 0 || failed=$$((failed + 1)); done; \
	  echo "signoff: $$failed runs failed"; test $$failed -eq 0

clean:
	rm -rf build/gtr_tile build/gtr_top build/signoff

# landing checks, as CI runs them
ci:
	PYTHON=$(PYTHON) bash scripts/ci.sh
