#!/usr/bin/env bash
# Floorplan check on a bad input
set -uo pipefail
cd "$(dirname "$0")/../.."

placed=build/search_tile/3_place.odb
scratch=build/checks
mkdir -p "$scratch"

# Build the bad copy
echo "floorplan_check_fails: rotating the west leaf RAM in a copy of $placed"
openroad -python -no_splash -exit tests/checks/bad_floorplan.py "$placed" "$scratch/rotated.odb" || exit 1

# Expect the check to fail on it, naming the orientation
echo "floorplan_check_fails: running the floorplan check on the copy"
if make -s check-floorplan-on LEVEL=search_tile CHECK_DB="$scratch/rotated.odb" > "$scratch/rotated.log" 2>&1; then
  echo "floorplan_check_fails: the check passed a rotated leaf RAM"
  exit 1
fi
if ! grep -q "FAIL orientation u_leaf_ram_a/u_macro" "$scratch/rotated.log"; then
  echo "floorplan_check_fails: the check failed without naming the orientation"
  tail -n 20 "$scratch/rotated.log"
  exit 1
fi
echo "floorplan_check_fails: the check failed as expected"
