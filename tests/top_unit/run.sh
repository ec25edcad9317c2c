#!/bin/sh
# Top-level unit tests
set -e
cd "$(dirname "$0")/../.."
build=build/top/unit
mkdir -p $build

echo "building likelihood_table_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module likelihood_table_tb -Mdir $build/table \
  rtl/common/pungwe_pkg.sv rtl/top/likelihood_table.sv rtl/top/likelihood_ram.sv \
  tb/macros/fakeregfile_64x64.v tests/top_unit/likelihood_table_tb.sv > $build/table.log 2>&1
echo "running likelihood_table_tb"
$build/table/Vlikelihood_table_tb | tee $build/table_run.log
tail -n 20 $build/table_run.log | grep -q "^BENCH PASS"

echo "building crossing_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module crossing_tb -Mdir $build/crossing \
  rtl/common/pungwe_pkg.sv rtl/common/synchronizer.sv rtl/top/reset_synchronizer.sv \
  rtl/top/ahb_slave.sv rtl/top/control_registers.sv rtl/top/fill_fifo.sv rtl/top/fill_distributor.sv \
  tests/top_unit/crossing_tb.sv > $build/crossing.log 2>&1
echo "running crossing_tb"
$build/crossing/Vcrossing_tb | tee $build/crossing_run.log
tail -n 20 $build/crossing_run.log | grep -q "^BENCH PASS"

echo "top unit tests passed"
