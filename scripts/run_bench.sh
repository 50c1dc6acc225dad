#!/bin/bash
# Builds the top-level testbench once and runs each of its runs, with the wall time of each.
# Usage: scripts/run_bench.sh [--period NS] [RUN ...]   (a run is "test=NAME" or "test=NAME,seed=N")
set -u
cd "$(dirname "$0")/.."

period=1.0
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --period) period="$2"; shift ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(test=basic test=falling test=remap test=midwrite test=inject test=slots test=startup
        test=ring test=reset test=backpressure test=workload test=handover)
fi
dut_files="rtl/mma_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/mma_pkg.sv$' | tr '\n' ' ') $(ls tb/models/*.sv | tr '\n' ' ')"

obj=${BENCH_OBJ:-build/bench/obj}
mkdir -p "$obj" build/bench/logs
# Same C++ optimisation as the sign-off build, so the run times compare
verilator --binary --timing -j 8 --top-module khaki_mma_tb -Mdir "$obj" -o khaki_mma_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  $dut_files tb/mma_tb_pkg.sv tb/khaki_mma_tb.sv > build/bench/logs/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -30 build/bench/logs/build.log
  echo "build failed"
  exit 1
fi

status=0
total=0
printf '%-28s %-6s %8s\n' run result seconds
for run in "${runs[@]}"; do
  args=""
  IFS=',' read -ra parts <<< "$run"
  for part in "${parts[@]}"; do args="$args +$part"; done
  log="build/bench/logs/${run//[=,]/_}.log"
  start=$(date +%s.%N)
  "$obj/khaki_mma_tb" $args +period_ns=$period > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  printf '%-28s %-6s %8.2f\n' "$run" "$result" "$seconds"
  grep "^FIGURE" "$log" | sed 's/^/    /'
done
printf '%-28s %-6s %8.2f\n' total "" "$total"
exit $status
