#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci/results
rm -rf build/ci
mkdir -p "$results"

# Run one named step, keep its log, and record its outcome.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "$results/$name"
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    echo fail > "$results/$name"
    echo "ci: $name FAILED in $((SECONDS - start)) s, see build/ci/$name.log"
  fi
}

# Fail an early run whose verdict is worse than PARTIAL.
early() {
  local config="$1"
  local input="$2"
  local out="$3"
  shift 3
  signoff run "$config" --early "$input" --out "$out" -j 3 "$@"
}

# model, cases and unit tests
quick_checks() {
  step model_self_check python3 model/self_check.py
  step cases_regenerated bash -c 'python3 model/make_cases.py && git diff --exit-code --stat -- tests/cases'
  step tile_unit bash tests/tile/run.sh
  step transform_unit bash tests/transform/run.sh
  step top_unit bash tests/top_unit/run.sh
  step four_state bash tests/four_state/run.sh
  step abstract_check_fails bash tests/checks/check_abstracts_fails.sh
}

# function sign-off at every level
# Give the top the most jobs, since its mutant runs are the longest chain in CI.
top_function() {
  step signoff_pungwe_nne signoff run signoff/pungwe_nne.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_pungwe_nne -j 6
}

partition_function() {
  step signoff_search_tile signoff run signoff/search_tile.toml --only lock,design,bench --out build/signoff/ci_search_tile -j 3
  step signoff_pose_transform signoff run signoff/pose_transform.toml --only lock,design,bench --out build/signoff/ci_pose_transform -j 3
}

# tile flow through placement, floorplan check and early sign-off
tile_flow() {
  step flow_search_tile make ci-flow NUM_THREADS=4
  step floorplan_check_fails bash tests/checks/floorplan_check_fails.sh
  step early_search_tile early signoff/search_tile.toml build/search_tile/3_place.odb build/signoff/early_search_tile
  step views_search_tile make early-views LEVEL=search_tile NUM_THREADS=4
}

# transform placement and early sign-off
transform_flow() {
  step flow_pose_transform make place check-floorplan check-setup LEVEL=pose_transform NUM_THREADS=3
  step early_pose_transform early signoff/pose_transform.toml build/pose_transform/3_place.odb build/signoff/early_pose_transform
  step views_pose_transform make early-views LEVEL=pose_transform NUM_THREADS=3
}

# Unpack the kit views first, since the parallel groups read them
step kit make kit

top_function &
(quick_checks; partition_function) &
tile_flow &
tile_job=$!
transform_flow &
transform_job=$!
step synth_pungwe_nne make synth LEVEL=pungwe_nne NUM_THREADS=2

# early sign-off of the top once the partitions' views exist
wait "$tile_job" "$transform_job"
step early_pungwe_nne early signoff/pungwe_nne.toml build/pungwe_nne/1_synth.v build/signoff/early_pungwe_nne -D views=early_views
wait

passed=$(grep -l pass "$results"/* | wc -l)
failed=$(grep -l fail "$results"/* | wc -l)
for name in $(grep -l fail "$results"/* | xargs -r -n1 basename); do
  echo "ci: failed step $name; last lines of build/ci/$name.log:"
  tail -n 20 "build/ci/$name.log"
done
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
