#!/usr/bin/env bash
# Pose transform unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/transform/bench
cd "$root"

# lint the partition
echo "lint pose_transform"
# The shared package also sizes the tiles and the top, so its unused sizes are not reported.
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module pose_transform \
    rtl/common/pungwe_pkg.sv rtl/transform/*.sv tb/macros/fakeram7_64x256.v; then
  echo "lint failed"
  exit 1
fi

# build the bench
echo "build $build"
mkdir -p "$build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module pose_transform_tb --Mdir "$build" -o pose_transform_tb \
    rtl/common/pungwe_pkg.sv rtl/transform/*.sv tb/macros/fakeram7_64x256.v \
    tests/transform/pose_transform_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

# list the runs
runs=(
  "+test=directed"
  "+test=directed +credits=random +gaps +seed=3"
  "+test=directed +refill +seed=5"
  "+test=directed +reset +credits=random +seed=7"
  "+test=directed +reset +test_mode +seed=9"
)
cases=0
for case_path in tests/cases/transform_*/; do
  [ -f "$case_path/queries.hex" ] || continue
  case_path=${case_path%/}
  cases=$((cases + 1))
  runs+=("+test=vectors +case=$case_path")
  runs+=("+test=vectors +case=$case_path +credits=random +gaps +refill +seed=11")
  runs+=("+test=vectors +case=$case_path +reset +seed=13")
done
echo "$cases vector cases in tests/cases"

# run each and keep the verdict
passed=0
failed=0
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | tr -d '+' | tr ' /=' '_.-')
  log=$build/$name.log
  echo "run $arguments"
  "$build/pose_transform_tb" $arguments > "$log" 2>&1
  grep -E "^(FAIL|queries per cycle|[0-9]+ passed)" "$log" | head -12
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "^(BENCH )?FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "  failed, see $log"
    failed=$((failed + 1))
  fi
done

# a missing model case counts as a failed run
if [ "$cases" -eq 0 ]; then
  echo "no transform vectors found"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
