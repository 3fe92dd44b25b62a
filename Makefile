# Halling-GTR build
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all tables cases bench early ci signoff views clean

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
-include checks/checks.mk

# hand-off views and the whole sign-off, every level from a clean checkout
views: build/gtr_tile/6_final.gds tile-views build/gtr_top/eco/6_final.gds

# Every run goes ahead when one fails, and the target fails at the end if any did.
signoff_configs = gtr_tile gtr_top gtr_tile_vt gtr_top_vt

signoff: views tile-vt top-vt
	@failed=0; for config in $(signoff_configs); do \
	  $(SIGNOFF) run signoff/$$config.toml --out build/signoff/$$config || failed=$$((failed + 1)); done; \
	  $(MAKE) --no-print-directory check-own CHECK_STAGE=final || failed=$$((failed + 1)); \
	  $(MAKE) --no-print-directory check-vt CHECK_STAGE=final CHECK_RECOVERY=1 || failed=$$((failed + 1)); \
	  echo "signoff: $$failed runs failed"; test $$failed -eq 0

clean:
	rm -rf build/gtr_tile build/gtr_top build/signoff

# landing checks, as CI runs them
ci:
	PYTHON=$(PYTHON) bash scripts/ci.sh
