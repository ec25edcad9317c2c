#!/usr/bin/env bash
# Proofs for mutants that no port shows
set -u
cd "$(dirname "$0")/../.."
build=build/mutants
rm -rf "$build"
mkdir -p "$build"
failed=0

# Split-node bit 63 reaches no cell
echo "mutants: split-node word bit 63"
python3 -c "import json; print('\n'.join(json.load(open('designs/search_tile.json'))['files']))" > "$build/search_tile.f"
if yosys -q -l "$build/split_node_bits.log" -s tests/mutants/split_node_bits.ys > /dev/null 2>&1; then
  echo "mutants: split-node word bit 63 is read by no cell, and bit 49 is"
else
  tail -5 "$build/split_node_bits.log"
  echo "mutants: FAIL, split-node word bit 63"
  failed=$((failed + 1))
fi

# Build the fill FIFO without its full check next to the RTL one.
echo "mutants: fill FIFO without the full check, under the stall rule"
work="$build/fill_fifo_stall"
mkdir -p "$work"
cp rtl/common/synchronizer.sv rtl/top/reset_synchronizer.sv rtl/top/fill_fifo.sv \
   tests/mutants/fill_fifo_stall_check.sv tests/mutants/fill_fifo_stall.sby "$work"/
sed -e 's/^module fill_fifo (/module fill_fifo_unchecked (/' \
    -e "s/^  assign full = .*/  assign full = 1'b0;/" rtl/top/fill_fifo.sv > "$work/fill_fifo_unchecked.sv"
if ! grep -q "assign full = 1'b0;" "$work/fill_fifo_unchecked.sv"; then
  echo "mutants: FAIL, the full check of rtl/top/fill_fifo.sv was not found"
  failed=$((failed + 1))
else
  start=$SECONDS
  (cd "$work" && sby --sequential -f fill_fifo_stall.sby > sby.log 2>&1)
  status=$?
  if [ "$status" -eq 0 ] && grep -q "\[fill_fifo_stall_stall_rule\] DONE (PASS" "$work/sby.log" \
      && grep -q "\[fill_fifo_stall_ignored_stall\] DONE (FAIL" "$work/sby.log"; then
    echo "mutants: fill FIFO outputs match without the full check, and differ once the master ignores fill_stall ($((SECONDS - start)) s)"
  else
    grep "DONE" "$work/sby.log"
    echo "mutants: FAIL, fill FIFO proof, see $work/sby.log"
    failed=$((failed + 1))
  fi
fi

echo "mutants: $failed failed"
[ "$failed" -eq 0 ]
