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

# Run one task of an SBY file and hold it to the verdict it must reach.
run_task() {
  local work=$1 file=$2 task=$3 verdict=$4
  local name=${file%.sby}_$task
  local start=$SECONDS
  (cd "$work" && sby -f "$file" "$task" > "$name.log" 2>&1)
  local status=$?
  if [ "$status" -eq 0 ] && grep -q "\[$name\] DONE ($verdict, rc=0)" "$work/$name.log"; then
    echo "mutants:   $task: $verdict as required ($((SECONDS - start)) s)"
    return 0
  fi
  grep "DONE\|ERROR\|TIMEOUT" "$work/$name.log" | tail -3
  echo "mutants: FAIL, $task did not reach $verdict, see $work/$name.log"
  return 1
}

for tool in sby yosys yosys-abc yosys-smtbmc z3; do
  if ! command -v "$tool" > /dev/null; then
    echo "mutants: FAIL, $tool is not installed"
    failed=$((failed + 1))
  fi
done

# Build the stack unit without the reset of early_valid next to the RTL one.
echo "mutants: stack unit without the pop reset, under the reset rule"
work="$build/stack_pop_reset"
mkdir -p "$work"
cp rtl/tile/search_tile_pkg.sv rtl/tile/squarer.sv rtl/tile/stack_unit.sv tests/mutants/macro_outputs.v \
   tests/mutants/stack_pop_reset_check.sv tests/mutants/stack_reset_inputs_check.sv \
   tests/mutants/stack_pop_reset.sby "$work"/
sed -e 's/^module stack_unit$/module stack_unit_unreset/' \
    -e "s/^      early_valid <= '0;\$/      early_valid <= {early_valid[1:0], issue_pop};/" \
    rtl/tile/stack_unit.sv > "$work/stack_unit_unreset.sv"
python3 -c "import json, os; print('\n'.join(os.path.abspath(f) for f in json.load(open('designs/search_tile.json'))['files']))" \
  > "$work/search_tile.f"
if [ "$(grep -c 'early_valid <= {early_valid\[1:0\], issue_pop};' "$work/stack_unit_unreset.sv")" -ne 2 ]; then
  echo "mutants: FAIL, the reset of early_valid in rtl/tile/stack_unit.sv was not found"
  failed=$((failed + 1))
else
  run_task "$work" stack_pop_reset.sby minimum_reset PASS || failed=$((failed + 1))
  run_task "$work" stack_pop_reset.sby short_reset FAIL || failed=$((failed + 1))
  run_task "$work" stack_pop_reset.sby tile_inputs PASS || failed=$((failed + 1))
  run_task "$work" stack_pop_reset.sby tile_first_cycle FAIL || failed=$((failed + 1))
fi

# Build the context rotation with context 0 writing cache_valid, and context
# 1 writing best, on a deposit as well.
echo "mutants: context field written on deposit, rotation and operation units"
work="$build/context_write"
mkdir -p "$work/cache_valid" "$work/best"
cp rtl/tile/search_tile_pkg.sv rtl/common/clock_gate.sv rtl/tile/squarer.sv rtl/tile/search_context.sv \
   rtl/tile/context_rotation.sv rtl/tile/split_node_unit.sv rtl/tile/stack_unit.sv rtl/tile/distance_lane.sv \
   rtl/tile/minimum_tree.sv rtl/tile/leaf_unit.sv tests/mutants/context_write_rotation_check.sv \
   tests/mutants/context_write_units.sv tests/mutants/context_write_units_check.sv \
   tests/mutants/context_write.sby "$work"/
printf '%s\n' search_tile_pkg.sv clock_gate.sv squarer.sv search_context.sv context_rotation.sv \
  search_context_mutant.sv context_rotation_mutant.sv context_write_rotation_check.sv > "$work/rotation.f"
printf '%s\n' search_tile_pkg.sv clock_gate.sv squarer.sv split_node_unit.sv stack_unit.sv distance_lane.sv \
  minimum_tree.sv leaf_unit.sv context_write_units.sv context_write_units_check.sv > "$work/units.f"

# Guard the other fields with write, so that only the mutated one takes the
# bus in a deposit cycle.
guarded=(-e 's/^module search_context$/module search_context_mutant/'
         -e "s/^  parameter int LANES = 4\$/  parameter int LANES = 4,\n  parameter bit MUTATED = 1'b0/"
         -e 's/^    end else if (write) begin$/    end else if (write || MUTATED) begin/'
         -e 's/^      pop <= update.pop;$/      if (write) pop <= update.pop;/'
         -e 's/^      if (update.node_write) begin$/      if (write \&\& update.node_write) begin/'
         -e 's/^      if (update.leaves_write) begin$/      if (write \&\& update.leaves_write) begin/'
         -e 's/^      if (update.depth_write) begin$/      if (write \&\& update.depth_write) begin/'
         -e 's/^      if (update.min_a_write) begin$/      if (write \&\& update.min_a_write) begin/')
sed "${guarded[@]}" \
    -e 's/^      if (update.best_write) begin$/      if (write \&\& update.best_write) begin/' \
    -e 's/^        cache_node <= update.cache_node;$/        if (write) cache_node <= update.cache_node;/' \
    -e 's/^        cache_a <= update.cache_a;$/        if (write) cache_a <= update.cache_a;/' \
    rtl/tile/search_context.sv > "$work/cache_valid/search_context_mutant.sv"
sed "${guarded[@]}" \
    -e 's/^      if (update.cache_write) begin$/      if (write \&\& update.cache_write) begin/' \
    -e 's/^        plane <= update.plane;$/        if (write) plane <= update.plane;/' \
    rtl/tile/search_context.sv > "$work/best/search_context_mutant.sv"
for field in cache_valid best; do
  context=0
  [ "$field" = best ] && context=1
  sed -e 's/^module context_rotation$/module context_rotation_mutant/' \
      -e 's/^    search_context #($/    search_context_mutant #(/' \
      -e "s/^      .LANES (LANES)\$/      .LANES (LANES),\n      .MUTATED (c == $context)/" \
      rtl/tile/context_rotation.sv > "$work/$field/context_rotation_mutant.sv"
done

# Each copy must differ from the RTL in exactly the lines above, and the
# units must be wired as in the tile.
for tile_unit in split_node_unit stack_unit leaf_unit; do
  sed -n "/^  $tile_unit .*(\$/,/^  );\$/p" rtl/tile/search_tile.sv
done > "$work/tile_units.txt"
for tile_unit in split_node_unit stack_unit leaf_unit; do
  sed -n "/^  $tile_unit .*(\$/,/^  );\$/p" tests/mutants/context_write_units.sv
done > "$work/proof_units.txt"
changed_cache_valid=$(diff rtl/tile/search_context.sv "$work/cache_valid/search_context_mutant.sv" | grep -c '^>')
changed_best=$(diff rtl/tile/search_context.sv "$work/best/search_context_mutant.sv" | grep -c '^>')
changed_rotation=$(diff rtl/tile/context_rotation.sv "$work/best/context_rotation_mutant.sv" | grep -c '^>')
if [ "$changed_cache_valid" -ne 12 ] || [ "$changed_best" -ne 11 ] || [ "$changed_rotation" -ne 4 ]; then
  echo "mutants: FAIL, the context write lines of rtl/tile/search_context.sv or context_rotation.sv were not found"
  failed=$((failed + 1))
elif ! cmp -s "$work/tile_units.txt" "$work/proof_units.txt" || [ ! -s "$work/tile_units.txt" ]; then
  echo "mutants: FAIL, tests/mutants/context_write_units.sv no longer wires the units as rtl/tile/search_tile.sv"
  failed=$((failed + 1))
else
  run_task "$work" context_write.sby cache_valid_rotation PASS || failed=$((failed + 1))
  run_task "$work" context_write.sby cache_valid_rotation_scan FAIL || failed=$((failed + 1))
  run_task "$work" context_write.sby cache_valid_units PASS || failed=$((failed + 1))
  run_task "$work" context_write.sby cache_valid_units_free FAIL || failed=$((failed + 1))
  run_task "$work" context_write.sby best_rotation PASS || failed=$((failed + 1))
  run_task "$work" context_write.sby best_rotation_scan FAIL || failed=$((failed + 1))
  run_task "$work" context_write.sby best_units PASS || failed=$((failed + 1))
  run_task "$work" context_write.sby best_units_free FAIL || failed=$((failed + 1))
fi

# Build the stack-side units of mutant 99 (push from the cache valid alone)
# and mutant 110 (no fill write to stack RAM 1) next to the RTL ones.
echo "mutants: stack writes of mutants 99 and 110, against the tile"
work="$build/stack_write"
mkdir -p "$work/push_from_cache" "$work/dropped_fill"
cp tests/mutants/macro_outputs.v tests/mutants/lane_outputs.v tests/mutants/stack_write_check.sv \
   tests/mutants/stack_fill_idle_check.sv tests/mutants/stack_write_pipeline.svh tests/mutants/clock_steps.v tests/mutants/stack_write.sby "$work"/
python3 -c "import json, os; print('\n'.join(os.path.abspath(f) for f in json.load(open('designs/search_tile.json'))['files']))" \
  | grep -v '/rtl/tile/distance_lane.sv$' > "$work/stack_write.f"
sed -e 's/^module split_node_unit$/module split_node_unit_mutant/' \
    -e 's/^  assign push_write = stage3_valid \&\& !stage3_lost \&\& stage3_push \&\& stage3_cache_valid;$/  assign push_write = stage3_cache_valid;/' \
    rtl/tile/split_node_unit.sv > "$work/push_from_cache/split_node_unit_mutant.sv"
sed -e 's/^module fill_writer ($/module fill_writer_mutant (/' \
    -e "s/^  assign stack_write\[1\] = fill_valid \&\& (region == REGION_STACK_1);\$/  assign stack_write[1] = 1'b0;/" \
    rtl/tile/fill_writer.sv > "$work/dropped_fill/fill_writer_mutant.sv"
sed -e 's/^module stack_write_units$/module stack_write_units_mutant/' \
    -e 's/^  split_node_unit u_split_node_unit ($/  split_node_unit_mutant u_split_node_unit (/' \
    tests/mutants/stack_write_units.sv > "$work/push_from_cache/stack_write_units_mutant.sv"
sed -e 's/^module stack_write_units$/module stack_write_units_mutant/' \
    -e 's/^  fill_writer u_fill_writer ($/  fill_writer_mutant u_fill_writer (/' \
    tests/mutants/stack_write_units.sv > "$work/dropped_fill/stack_write_units_mutant.sv"

# Each copy must differ from its source in exactly the lines above, and the
# units must be wired as in the tile.
for tile_unit in split_node_unit stack_unit fill_writer; do
  sed -n "/^  $tile_unit .*(\$/,/^  );\$/p" rtl/tile/search_tile.sv
done > "$work/tile_units.txt"
for tile_unit in split_node_unit stack_unit fill_writer; do
  sed -n "/^  $tile_unit .*(\$/,/^  );\$/p" tests/mutants/stack_write_units.sv
done > "$work/proof_units.txt"
changed_push=$(diff rtl/tile/split_node_unit.sv "$work/push_from_cache/split_node_unit_mutant.sv" | grep -c '^>')
changed_fill=$(diff rtl/tile/fill_writer.sv "$work/dropped_fill/fill_writer_mutant.sv" | grep -c '^>')
changed_push_units=$(diff tests/mutants/stack_write_units.sv "$work/push_from_cache/stack_write_units_mutant.sv" | grep -c '^>')
changed_fill_units=$(diff tests/mutants/stack_write_units.sv "$work/dropped_fill/stack_write_units_mutant.sv" | grep -c '^>')
listed=$(python3 -c "import json; print(len(json.load(open('designs/search_tile.json'))['files']))")
if [ "$changed_push" -ne 2 ] || [ "$changed_fill" -ne 2 ] || [ "$changed_push_units" -ne 2 ] || [ "$changed_fill_units" -ne 2 ]; then
  echo "mutants: FAIL, the push or stack fill lines of rtl/tile/split_node_unit.sv or fill_writer.sv were not found"
  failed=$((failed + 1))
elif [ "$(wc -l < "$work/stack_write.f")" -ne $((listed - 1)) ]; then
  echo "mutants: FAIL, rtl/tile/distance_lane.sv is not in the tile's file list"
  failed=$((failed + 1))
elif ! cmp -s "$work/tile_units.txt" "$work/proof_units.txt" || [ ! -s "$work/tile_units.txt" ]; then
  echo "mutants: FAIL, tests/mutants/stack_write_units.sv no longer wires the units as rtl/tile/search_tile.sv"
  failed=$((failed + 1))
else
  run_task "$work" stack_write.sby fill_idle PASS || failed=$((failed + 1))
  run_task "$work" stack_write.sby fill_idle_open_fill FAIL || failed=$((failed + 1))
  run_task "$work" stack_write.sby push_from_cache PASS || failed=$((failed + 1))
  run_task "$work" stack_write.sby push_from_cache_words_differ FAIL || failed=$((failed + 1))
  run_task "$work" stack_write.sby dropped_fill PASS || failed=$((failed + 1))
  run_task "$work" stack_write.sby dropped_fill_open_fill FAIL || failed=$((failed + 1))
  run_task "$work" stack_write.sby dropped_fill_words_differ FAIL || failed=$((failed + 1))
fi

echo "mutants: $failed failed"
[ "$failed" -eq 0 ]
