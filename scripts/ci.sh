#!/usr/bin/env bash
# Landing checks: function at both levels, the model's tables and cases, the four-state run, the
# tile through global placement with its floorplan check, and early sign-off at every level
cd "$(dirname "$0")/.."
passed=0
failed=0
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
  tail -n 25 "build/ci/$name.log"
}

# the verdict line decides: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" -j 4 --out "build/ci/signoff_$name"
}

generated_up_to_date() {
  python3 model/gen_tables.py && python3 model/gen_cases.py > /dev/null &&
    git diff --exit-code --stat -- rtl/gtr_coef_pkg.sv rtl/gtr_seed_pkg.sv tests/cases
}

step model_check python3 model/check_model.py
step generated generated_up_to_date
signoff_step function_top signoff/gtr_top.toml --only lock,design,bench,mutants
signoff_step function_tile signoff/gtr_tile.toml --only lock,design,bench,mutants
step fourstate bash tb/fourstate.sh
step tile_flow make tile-ci
step floorplan_check_fails make flow-check-fails
signoff_step early_tile signoff/gtr_tile.toml --early build/gtr_tile/5_1_global.odb
step top_synth make top-synth
signoff_step early_top signoff/gtr_top.toml --early build/gtr_top/1_synth.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
