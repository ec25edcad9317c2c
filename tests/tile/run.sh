#!/usr/bin/env bash
# Search tile unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile/sim}
cd "$root"
mkdir -p "$build"

sources=(tests/tile/lint.vlt $(cat rtl/tile/files.f) tb/macros/fakeram7_128x64.v tb/macros/fakeram_256x128.v
         tb/macros/fakeram7_64x28.v tests/tile/search_tile_tb.sv)

# build one simulator per lane count
for lanes in 4 2; do
  echo "building LANES=$lanes"
  verilator --binary --timing -j 4 -Wall -Wno-fatal --top-module search_tile_tb -GLANES=$lanes \
    --Mdir "$build/lanes$lanes" -o search_tile_tb "${sources[@]}" > "$build.lanes$lanes.log" 2>&1 \
    || { cat "$build.lanes$lanes.log"; echo "build failed"; exit 1; }
done

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/tile_*/)
fi
if [ ! -e "${cases[0]}" ]; then
  echo "no tile cases under tests/cases"
  exit 1
fi

# run every case plainly, with the map rewritten, with result credits held back, with sparse queries and with a reset halfway
failures=0
runs=0
for case_dir in "${cases[@]}"; do
  case_dir=${case_dir%/}
  for lanes in 4 2; do
    for options in "" "+refill" "+stall" "+trickle" "+midreset"; do
      runs=$((runs + 1))
      log=$("$build/lanes$lanes/search_tile_tb" +case="$case_dir" $options 2>&1) || true
      summary=$(echo "$log" | grep -E "passed, .* failed$" | tail -1)
      rate=$(echo "$log" | grep -E "^slots per query" | sed 's/slots per query: //')
      echo "$case_dir LANES=$lanes ${options:-plain}: ${summary:-no summary}; $rate"
      echo "$log" | grep -E "^query|watchdog|unexpected|missing|during reset" | head -10 || true
      if ! echo "$log" | grep -q "^TEST PASS"; then
        failures=$((failures + 1))
      fi
    done
  done
done
echo "$((runs - failures)) runs passed, $failures failed"
[ "$failures" -eq 0 ]
