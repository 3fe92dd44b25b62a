#!/usr/bin/env bash
# Landing checks, with the independent steps run side by side
cd "$(dirname "$0")/.."
PYTHON=${PYTHON:-python3}
log=build/ci
rm -rf "$log"
mkdir -p "$log"

# About 12 threads in all. The top's function check sets the length of the run, so it gets the
# most. The flow, the synthesis and the early checks are done within the first few minutes.
top_cores=${TOP_CORES:-6}
tile_cores=${TILE_CORES:-4}
early_cores=${EARLY_CORES:-1}
mutant_cores=${MUTANT_CORES:-1}
export FLOW_THREADS=${FLOW_THREADS:-2}

# Every step writes NAME.log, then its exit status and seconds to NAME.status.
run() {
  local name=$1
  shift
  local begin=$SECONDS
  "$@" > "$log/$name.log" 2>&1
  echo "$? $((SECONDS - begin))" > "$log/$name.status"
}

# A step whose input step failed is not run, and counts as failed.
run_after() {
  local input=$1
  shift
  if [ "$(cut -d ' ' -f 1 "$log/$input.status" 2>/dev/null)" = 0 ]; then
    run "$@"
  else
    echo "not run, because $input failed" > "$log/$1.log"
    echo "1 0" > "$log/$1.status"
  fi
}

# The verdict line decides: PASS, OPEN and PARTIAL exit 0, FAIL and ERROR do not.
signoff_run() {
  local name=$1
  shift
  signoff run "$@" --out "$log/signoff_$name"
}

generated_up_to_date() {
  local paths="rtl/gtr_coef_pkg.sv rtl/gtr_seed_pkg.sv tests/cases"
  "$PYTHON" model/gen_tables.py || return 1
  "$PYTHON" model/gen_cases.py > /dev/null || return 1
  git status --porcelain -- $paths
  git diff --stat -- $paths
  test -z "$(git status --porcelain -- $paths)"
}

echo "CI started $(date -u '+%F %T') UTC, load $(cut -d ' ' -f 1-3 /proc/loadavg)"
echo "threads: function checks -j $top_cores (top) and -j $tile_cores (tile), FLOW_THREADS $FLOW_THREADS, early -j $early_cores"
started=$SECONDS

# Generators first, because they rewrite files that the other steps read
run model_check "$PYTHON" model/check_model.py &
run generated generated_up_to_date
function_checks=lock,design,bench,mutants,coverage

# The top's mutant proofs run Yosys processes of about 22 GB each, one for each core given, so
# they wait until every other step has finished and then run on one core, which keeps them within
# the machine's memory.
run function_top signoff_run function_top signoff/gtr_top.toml --only lock,design,bench,coverage -j "$top_cores" &
run function_tile signoff_run function_tile signoff/gtr_tile.toml --only $function_checks -j "$tile_cores" &
run fourstate bash tb/fourstate.sh &
run powerup bash tb/powerup.sh &
run formal make formal &

# Tile through global placement, then the checks on its database. The two floorplan checks run
# one after the other because each make call restamps the stages' inputs.
{
  run tile_flow make tile-global
  run_after tile_flow early_tile signoff_run early_tile signoff/gtr_tile.toml \
    --early build/gtr_tile/5_1_global.odb -j "$early_cores" &
  run_after tile_flow floorplan_check make tile-ci
  run_after tile_flow floorplan_check_fails make flow-check-fails
  wait
} &

# Top synthesis and its early check
{
  run top_synth make top-synth
  run_after top_synth early_top signoff_run early_top signoff/gtr_top.toml \
    --early build/gtr_top/1_synth.v -j "$early_cores"
} &

# Results in a fixed order, each as soon as it is known
first_steps="model_check generated function_top function_tile fourstate powerup formal tile_flow floorplan_check
  floorplan_check_fails early_tile top_synth early_top"
{
  for name in $first_steps; do
    while [ ! -f "$log/$name.status" ]; do
      sleep 5
    done
  done
  run mutants_top signoff_run mutants_top signoff/gtr_top.toml --only mutants -j "$mutant_cores"
} &
steps="$first_steps mutants_top"
passed=0
failed=0
for name in $steps; do
  while [ ! -f "$log/$name.status" ] && [ -n "$(jobs -r)" ]; do
    sleep 5
  done
  read -r status seconds 2> /dev/null < "$log/$name.status" || { status=1; seconds=0; }
  echo "=== $name"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "ok   $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s)"
  fi
  tail -n 25 "$log/$name.log" 2>/dev/null || echo "no log: the step did not start"
done
wait

echo "CI took $((SECONDS - started)) s, load $(cut -d ' ' -f 1-3 /proc/loadavg)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
