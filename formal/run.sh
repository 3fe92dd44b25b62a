#!/bin/bash
# Formal proofs of the tile's reset mutants under the core reset rule, with their negative cases
set -euo pipefail
cd "$(dirname "$0")/.."
FORMAL_BUILD=$(realpath -m "${FORMAL_BUILD:-build/formal}")
FORMAL_JOBS=${FORMAL_JOBS:-3}
export FORMAL_BUILD
rm -rf "$FORMAL_BUILD/mutants" "$FORMAL_BUILD/variants" "$FORMAL_BUILD"/run_*
mkdir -p "$FORMAL_BUILD/mutants" "$FORMAL_BUILD/variants"

# edit FOLDER NAME FILE LINE TEXT REPLACEMENT
# Copies FILE with line LINE replaced. A mutant's module is renamed with _mutant so that it
# stands beside the original; a variant keeps its name and stands in for the RTL file. The
# line must read TEXT, so that an edit of the RTL stops the check instead of moving the change.
edit() {
  local folder=$1 name=$2 file=$3 number=$4 text=$5 replacement=$6
  local module copy found indent i
  module=$(basename "$file" .sv)
  copy=$FORMAL_BUILD/$folder/$name.sv
  mapfile -t lines < "$file"
  found=${lines[number - 1]}
  indent=${found%%[^ ]*}
  if [ "${found#"$indent"}" != "$text" ]; then
    echo "FORMAL FAIL: $file:$number reads '${found#"$indent"}', not '$text'"
    exit 1
  fi
  lines[number - 1]="$indent$replacement"
  if [ "$folder" = mutants ]; then
    for i in "${!lines[@]}"; do
      if [[ ${lines[i]} == "module $module "* ]]; then
        lines[i]="module ${module}_mutant ${lines[i]#"module $module "}"
      fi
    done
    if ! printf '%s\n' "${lines[@]}" | grep -q "^module ${module}_mutant "; then
      echo "FORMAL FAIL: no module $module in $file"
      exit 1
    fi
  fi
  printf '%s\n' "${lines[@]}" > "$copy"
}

# survivors of the sign-off draws
edit mutants tile94 rtl/gtr_tile_detector.sv 81 "decision_ring[i] <= '0;" "if (i != 2) decision_ring[i] <= '0;"
edit mutants tile106 rtl/gtr_tile_filter.sv 132 "slip_direction <= '0;" "slip_direction <= {slip_direction[5:2], slip_direction_p1};"
edit mutants top99 rtl/gtr_tile_filter.sv 129 "occupied <= '0;" "occupied <= {occupied[5:2], occupied_p1};"

# bad inputs, each of which must fail
edit mutants tile94_sample rtl/gtr_tile_detector.sv 80 "sample_ring[i] <= '0;" "sample_ring[i] <= (i == 2) ? 10'sd1 : 10'sd0;"
edit variants delay_fill_kept rtl/gtr_tile_delay.sv 41 "filled <= '0;" "filled <= filled;"
edit variants detector_reads_occupied rtl/gtr_tile_detector.sv 105 "occupied_p7 <= 1'b0;" "occupied_p7 <= occupied_p6;"

# task and the result that it must give; the _one and _six tasks take a reset of 1 and 6 cycles
expected="tile94_front:PASS tile94:PASS tile106:PASS top99:PASS side_band:PASS
  tile94_front_one:PASS tile94_one:PASS tile106_six:PASS top99_six:PASS
  tile94_front_fill:FAIL tile94_sample:FAIL tile106_short:FAIL side_band_read:FAIL"
tasks=()
for entry in $expected; do
  tasks+=("${entry%%:*}")
done

# sby takes the paths in the .sby file from its own folder
(cd formal && sby -f -j "$FORMAL_JOBS" --prefix "$FORMAL_BUILD/run" reset_mutants.sby "${tasks[@]}") \
  > "$FORMAL_BUILD/sby.log" 2>&1 || true

failed=0
for entry in $expected; do
  task=${entry%%:*}
  want=${entry#*:}
  status=$(awk 'NR == 1 {print $1}' "$FORMAL_BUILD/run_$task/status" 2>/dev/null || true)
  status=${status:-ERROR}
  summary=$(grep -h "summary: engine_.* returned" "$FORMAL_BUILD/run_$task/logfile.txt" 2>/dev/null \
    | sed 's/.*summary: //' | paste -sd ';' - || true)
  if [ "$status" = "$want" ]; then
    echo "ok   $task: $status as expected ($summary)"
  else
    echo "BAD  $task: $status, expected $want ($summary)"
    failed=1
  fi
done

if [ "$failed" -eq 0 ]; then
  echo "FORMAL PASS"
else
  echo "FORMAL FAIL: see $FORMAL_BUILD/sby.log"
  exit 1
fi
