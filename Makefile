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
views: build/gtr_tile/6_final.gds tile-views build/gtr_top/6_final.gds

signoff: views
	-$(SIGNOFF) run signoff/gtr_tile.toml --out build/signoff/gtr_tile
	-$(SIGNOFF) run signoff/gtr_top.toml --out build/signoff/gtr_top
	$(MAKE) check-own

clean:
	rm -rf build/gtr_tile build/gtr_top build/signoff

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh
