#!/usr/bin/env bash
# Abstract check (scripts/check_abstracts.py) on good and bad inputs
# A small abstract stands for revision A; revision B copies of it keep it, shrink an obstruction, move a
# pin, grow an obstruction past revision A's, and drop a pin. Only the first two may pass.
set -uo pipefail
cd "$(dirname "$0")/../.."
scratch=build/checks/abstracts
mkdir -p "$scratch"

abstract() {
  local obs_y0="$1" pin_y1="$2" extra_pin="$3"
  cat <<LEF
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block 0 0 ;
  SIZE 20.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 5.0 20.0 $pin_y1 ;
    END
  END clk
$extra_pin
  OBS
    LAYER M1 ;
     RECT  0.5 $obs_y0 19.5 9.5 ;
  END
END block
END LIBRARY
LEF
}
out_pin='  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.9 6.0 20.0 6.024 ;
    END
  END out'

abstract 0.256 5.024 "$out_pin" > "$scratch/a.lef"
abstract 0.256 5.024 "$out_pin" > "$scratch/same.lef"
abstract 0.301 5.024 "$out_pin" > "$scratch/shrunk.lef"
abstract 0.256 5.048 "$out_pin" > "$scratch/pin_moved.lef"
abstract 0.200 5.024 "$out_pin" > "$scratch/grown.lef"
abstract 0.256 5.024 "" > "$scratch/pin_dropped.lef"

status=0
for good in same shrunk; do
  if ! python3 scripts/check_abstracts.py "$scratch/a.lef" "$scratch/$good.lef"; then
    echo "check_abstracts_fails: the check failed the good copy $good"
    status=1
  fi
done
for bad in pin_moved:"pin clk differs" grown:"lies outside revision A" pin_dropped:"pin out only in revision A"; do
  name="${bad%%:*}"
  expect="${bad#*:}"
  if python3 scripts/check_abstracts.py "$scratch/a.lef" "$scratch/$name.lef" > "$scratch/$name.log" 2>&1; then
    echo "check_abstracts_fails: the check passed the bad copy $name"
    status=1
  elif ! grep -q "$expect" "$scratch/$name.log"; then
    echo "check_abstracts_fails: the check failed $name without '$expect'"
    cat "$scratch/$name.log"
    status=1
  else
    echo "check_abstracts_fails: $name failed as expected: $(sed -n 2p "$scratch/$name.log")"
  fi
done
if python3 scripts/check_abstracts.py "$scratch/a.lef" "$scratch/missing.lef" > /dev/null 2>&1; then
  echo "check_abstracts_fails: the check passed a missing file"
  status=1
fi
exit $status
