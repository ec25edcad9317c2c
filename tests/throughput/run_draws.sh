#!/bin/bash
# The workload segment in RTL over draws of the Throughput section's workload
# Usage: tests/throughput/run_draws.sh DRAW...   (DRAW: S for the standard room with scan seed S and
# hypothesis seed S + 100, room:S for room seed 1000 + S as well; model/throughput.py --draws lists them)
# Builds the top-level bench once, writes each draw's case with model/throughput.py --write-case, runs
# the bench's workload test on it (+test=workload) and prints the segment's cycles. A draw whose segment
# takes 35,000 cycles or more fails the bench's goal check; the script then exits 1 and names it.
set -u
cd "$(dirname "$0")/../.."
build=build/throughput
[ "$#" -gt 0 ] || { echo "run_draws: no draws given"; exit 2; }
mkdir -p "$build"

mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
echo "run_draws: building the top-level bench"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module pungwe_nne_tb --Mdir "$build/obj" \
  -o bench "${sources[@]}" tb/macros/*.v tb/pungwe_nne_tb.sv > "$build/build.log" 2>&1 \
  || { tail -n 30 "$build/build.log"; echo "run_draws: build failed"; exit 2; }

status=0
for draw in "$@"; do
  folder="$build/draw_${draw/:/_}"
  rm -rf "$folder"
  python3 model/throughput.py --write-case "$folder" "$draw" > "$folder.model.log" 2>&1 \
    || { cat "$folder.model.log"; echo "run_draws: draw $draw: case not written"; exit 2; }
  model=$(grep -o 'model [0-9,]* cycles' "$folder.model.log")
  (cd "$folder" && timeout 600 "$OLDPWD/$build/obj/bench" +test=workload +seed=1) > "$folder.log" 2>&1
  cycles=$(grep -o '^FIGURE segment_cycles [0-9]*' "$folder.log" | awk '{print $3}')
  if [ -z "$cycles" ]; then
    tail -n 20 "$folder.log"
    echo "run_draws: draw $draw: no segment figure"
    exit 2
  fi
  if grep -q '^BENCH PASS' "$folder.log"; then
    verdict="bench passed"
  else
    verdict="bench failed, $(grep -c '^BENCH ERROR' "$folder.log") errors: $(grep '^BENCH ERROR' "$folder.log" | sed 's/^[^:]*: [^:]*: //' | paste -sd ';')"
    status=1
  fi
  echo "run_draws: draw $draw: RTL $cycles cycles ($model); $verdict"
done
exit $status
