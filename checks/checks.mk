# The project's own checks beside sign-off, included from the top Makefile
# CHECK_STAGE is place (5_2_place.odb, estimated parasitics) or final (6_final.odb, extracted);
# it follows the final databases once both levels have one, and each check names its stage.

CHECK_STAGE ?= $(if $(and $(wildcard $(closed_gtr_tile)/6_final.odb),$(wildcard $(closed_gtr_top)/6_final.odb)),final,place)
CHECK_THREADS ?= 4
# CHECK_RECOVERY=1 points the final checks at the Vt-recovered databases of both levels.
CHECK_RECOVERY ?= 0
check_suffix = $(if $(filter 1,$(CHECK_RECOVERY)),_vt)
check_folder = vt
check_database = $(if $(filter final,$(CHECK_STAGE)),$(if $(check_suffix),build/$(1)/$(check_folder),$(closed_$(1)))/6_final,build/$(1)/5_2_place).odb
check_views = build/checks/views/$(CHECK_STAGE)$(check_suffix)

.PHONY: check-own check-views check-scan check-flat check-vt check-ir check-clocks check-fails

# A level's views are written again when its database changes.
.SECONDEXPANSION:
$(check_views)/%.info: $$(call check_database,$$*)
	@mkdir -p $(check_views)
	@test -f $(call check_database,$*) || { echo "FAIL views: missing $(call check_database,$*)"; exit 1; }
	@DESIGN=$* DATABASE=$(call check_database,$*) STAGE=$(CHECK_STAGE) OUT=$(check_views)/$* \
	  $(OPENROAD) -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/write_views.tcl \
	  > $(check_views)/$*.log 2>&1 || { tail -5 $(check_views)/$*.log; exit 1; }

check-views: $(check_views)/gtr_tile.info $(check_views)/gtr_top.info

check-scan: $(check_views)/gtr_tile.info $(check_views)/gtr_top.info
	@echo "scan shift on the $(CHECK_STAGE) netlists"
	@python3 checks/scan_shift.py --level gtr_tile --views $(check_views) --out build/checks/scan/$(CHECK_STAGE)$(check_suffix)/gtr_tile
	@python3 checks/scan_shift.py --level gtr_top --views $(check_views) --out build/checks/scan/$(CHECK_STAGE)$(check_suffix)/gtr_top

check-flat: $(check_views)/gtr_tile.info $(check_views)/gtr_top.info
	@python3 checks/flat_timing.py --views $(check_views) --out build/checks/flat/$(CHECK_STAGE)$(check_suffix) --threads $(CHECK_THREADS)

# Reads the func sessions of check-flat
check-clocks:
	@python3 checks/clock_levels.py --flat build/checks/flat/$(CHECK_STAGE)$(check_suffix)

vt_database = $(call check_database,$(1))

check-vt:
	@for database in $(call vt_database,gtr_tile) $(call vt_database,gtr_top); do \
	  DATABASE=$$database RECOVERY=$(if $(filter 0,$(CHECK_RECOVERY)),0,1) $(OPENROAD) -no_init -no_splash -exit \
	    checks/vt_mix.tcl 2>&1 | grep -E "^(PASS|FAIL|planted|Error)"; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

check-ir:
	@python3 checks/ir_sum.py --tile build/signoff/gtr_tile/report.json --top build/signoff/gtr_top/report.json

# Every check runs, and the target fails when one does.
check-own:
	@failed=0; for target in check-scan check-flat check-clocks check-vt check-ir; do \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); done; \
	  echo "own checks: $$failed failed"; test $$failed -eq 0

# Each check on a planted bad input must fail. The scan plants must fail for their own reason: a cut
# chain, and a clock edge too soon after scan_en falls for the capture.
check-fails: $(check_views)/gtr_tile.info
	@python3 checks/scan_shift.py --level gtr_tile --views $(check_views) --plant cut \
	  --out build/checks/scan/plant/cut | tail -1 | grep "^FAIL scan_shift: chain [0-9]* never follows its input"
	@python3 checks/scan_shift.py --level gtr_tile --views $(check_views) --plant early \
	  --out build/checks/scan/plant/early | tail -1 | grep "^FAIL scan_shift: scan_en rule: rising clock edge"
	@set -o pipefail; ! PLANT=drop_spef python3 checks/flat_timing.py --views $(check_views) --out build/checks/flat/plant \
	  --threads $(CHECK_THREADS) | tail -1
	@set -o pipefail; ! python3 checks/clock_levels.py --flat build/checks/flat/$(CHECK_STAGE) --plant 100 | tail -1
	@set -o pipefail; ! DATABASE=$(call check_database,gtr_tile) PLANT=slvt_heavy $(OPENROAD) -no_init -no_splash -exit \
	  checks/vt_mix.tcl | tail -1
	@set -o pipefail; ! python3 checks/ir_sum.py --plant over | tail -1
