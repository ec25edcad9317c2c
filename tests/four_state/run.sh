#!/bin/bash
# Four-state simulation of the top level after reset
set -u
cd "$(dirname "$0")/../.."
build=build/four_state
mkdir -p $build

# compile the RTL, the macro models and the bench
files="rtl/common/pungwe_pkg.sv"
files="$files $(find rtl -name '*_pkg.sv' ! -name pungwe_pkg.sv | sort)"
files="$files $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)"
files="$files $(ls tb/macros/*.v) tests/four_state/four_state_tb.sv"
echo "four_state: compiling $(echo $files | wc -w) files with Icarus"
if ! iverilog -g2012 -o $build/four_state.vvp -s four_state_tb $files > $build/compile.log 2>&1; then
  cat $build/compile.log
  echo "four_state: FAIL, Icarus cannot build the design"
  exit 1
fi

# show that an undriven output fails the check
echo "four_state: checking the bench against an undriven output"
vvp -n $build/four_state.vvp +undriven > $build/undriven.log 2>&1
if [ $? -eq 0 ] || ! grep -q "four_state: .* passed, [1-9][0-9]* failed" $build/undriven.log; then
  cat $build/undriven.log
  echo "four_state: FAIL, the bench does not flag an undriven output"
  exit 1
fi
grep "passed," $build/undriven.log

# check the design
echo "four_state: simulating the design"
vvp -n $build/four_state.vvp > $build/sim.log 2>&1
status=$?
cat $build/sim.log
if [ $status -ne 0 ] || ! grep -q "four_state: [0-9]* passed, 0 failed" $build/sim.log; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
