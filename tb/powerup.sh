#!/bin/sh
# Power-up check of the register port under Icarus, one simulation for each case
set -eu
cd "$(dirname "$0")/.."
folder=build/bench/powerup
rm -rf "$folder"
mkdir -p "$folder"

# RTL files, as the design file lists them
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/gtr_top.json"))["files"]))')

# Icarus does not parse the vector path in the SRAM model's specify block, so a copy without it is used.
sed -e '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" \
  > "$folder/fakeram_256x64.v"

iverilog -g2012 -o "$folder/powerup.vvp" -s gtr_powerup_tb \
  tb/gtr_powerup_tb.sv $files "$folder/fakeram_256x64.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$folder/build.log" 2>&1 || { cat "$folder/build.log"; echo "POWERUP FAIL: the build failed"; exit 1; }

# CTRL.run and TRACK_ENABLE as the write that the request register holds, with the configuration
# reset every 10 ns from 0 to 300 ns after rst_n rises
cases=0
failed=0
for request in "00 00000001" "02 000000ff"; do
  set -- $request
  for delay in $(seq 0 10 300); do
    cases=$((cases + 1))
    log="$folder/$1_$2_$delay.log"
    vvp -n "$folder/powerup.vvp" +address=$1 +data=$2 +delay_ns=$delay > "$log" 2>&1 || true
    if tail -n 3 "$log" | grep -q '^POWERUP PASS$'; then
      grep '^request' "$log"
    else
      failed=$((failed + 1))
      grep -E '^(ERROR|request)' "$log" || tail -n 5 "$log"
    fi
  done
done

if [ "$failed" -eq 0 ]; then
  echo "POWERUP PASS: $cases cases"
else
  echo "POWERUP FAIL: $failed of $cases cases"
  exit 1
fi
