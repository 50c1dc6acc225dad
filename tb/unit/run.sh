#!/bin/bash
# Build and run the datapath unit benches with the simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/datapath_rtl
mkdir -p "$build"

models="$root/tb/models/asap7_icg.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram7_256x256.sv"
common="$root/rtl/mma_pkg.sv $root/rtl/mma_clock_gate.sv"

declare -A sources=(
  [mma_row_feeder_unit_tb]="rtl/mma_row_feeder.sv"
  [mma_col_feeder_unit_tb]="rtl/mma_col_feeder.sv"
  [mma_collector_unit_tb]="rtl/mma_collector.sv"
  [mma_load_unit_tb]="rtl/mma_load_unit.sv"
  [mma_unload_unit_tb]="rtl/mma_unload_unit.sv rtl/mma_sram_256x128.sv"
  [mma_sram_unit_tb]="rtl/mma_sram_256x128.sv rtl/mma_sram_256x256.sv"
)

benches=${*:-"mma_row_feeder_unit_tb mma_col_feeder_unit_tb mma_collector_unit_tb mma_load_unit_tb mma_unload_unit_tb mma_sram_unit_tb"}
failed=0
passed=0

for bench in $benches; do
  files=""
  for file in ${sources[$bench]}; do
    files="$files $root/$file"
  done
  log=$build/$bench.log
  if verilator --binary --timing --assert -j 4 -Wno-fatal \
       --top-module "$bench" -Mdir "$build/$bench" \
       $common $models $files "$root/tb/unit/$bench.sv" >"$log" 2>&1 \
     && "$build/$bench/V$bench" >>"$log" 2>&1 \
     && grep -q '^1 passed, 0 failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
