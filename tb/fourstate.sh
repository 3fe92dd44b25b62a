#!/bin/sh
# Four-state reset check of gtr_top under Icarus. Extra arguments go to the simulation as plusargs.
set -eu
cd "$(dirname "$0")/.."
folder=build/bench/fourstate
mkdir -p "$folder"

# RTL files: the design file's list, else every rtl/*.sv with the packages first
if [ -f designs/gtr_top.json ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/gtr_top.json"))["files"]))')
else
  files="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
fi

# The platform's SRAM model ORs each write into the old word, which leaves unknown data in a
# four-state simulation, so a copy with plain writes is made here. Its specify block is dropped
# because Icarus does not parse the vector path in it.
sed -E -e 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' -e '/^ *specify/,/^ *endspecify/d' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$folder/fakeram_256x64.v"
if grep -q 'mem\[addr_in\]) *;' "$folder/fakeram_256x64.v"; then
  echo "FOURSTATE FAIL: the SRAM model's write could not be corrected"
  exit 1
fi

iverilog -g2012 -o "$folder/fourstate.vvp" -s gtr_fourstate_tb \
  tb/gtr_fourstate_tb.sv $files "$folder/fakeram_256x64.v" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$folder/build.log" 2>&1 || { cat "$folder/build.log"; echo "FOURSTATE FAIL: the build failed"; exit 1; }

vvp -n "$folder/fourstate.vvp" "$@" | tee "$folder/run.log"
tail -n 5 "$folder/run.log" | grep -q '^FOURSTATE PASS$'
