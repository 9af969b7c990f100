#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

simulator="${1:-all}"
case "$simulator" in
  verilator|poppy|trace|all) shift || true ;;
  *) echo "tools/run_bench.sh [verilator|poppy|trace|all] [RUN ...]"; exit 2 ;;
esac
runs=("$@")
if [ "${#runs[@]}" -eq 0 ]; then
  runs=(workload latency core_reset fabric_reset r1_s1_order r2_s3_quantum r4_rates r5_s4_loop r6_r9_s2_s6_withdraw
        r7_s5_deficit config random)
fi

BUILD="${BENCH_BUILD:-build/bench}"
PERIOD_NS=1.176
THREADS=4
mkdir -p "$BUILD/logs"

# SOURCES
{
  echo rtl/voq_pkg.sv
  ls rtl/macros/*.sv
  ls rtl/*.sv | grep -v '^rtl/voq_pkg.sv$'
  echo tb/voq_scheduler_tb.sv
} > "$BUILD/files.f"

failed=0

report() {
  local name=$1 log=$2 status=$3
  # Verilator closes with summary lines of its own after the bench's verdict.
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name ($(grep -m 1 -E 'ERROR|%Error|BENCH FAIL' "$log"))"
    failed=$((failed + 1))
  fi
}

# VERILATOR
if [ "$simulator" = verilator ] || [ "$simulator" = all ] || [ "$simulator" = trace ]; then
  verilator --binary --timing -j "$THREADS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module voq_scheduler_tb -Mdir "$BUILD/verilator" -f "$BUILD/files.f" \
    > "$BUILD/logs/verilator_build.log" 2>&1 || { tail -n 20 "$BUILD/logs/verilator_build.log"; exit 1; }
fi

if [ "$simulator" = verilator ] || [ "$simulator" = all ]; then
  start=$(date +%s%N)
  for run in "${runs[@]}"; do
    log="$BUILD/logs/verilator_$run.log"
    "$BUILD/verilator/Vvoq_scheduler_tb" "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    report "verilator $run" "$log" $?
    grep '^FIGURE' "$log" | sed 's/^/  /'
  done
  echo "verilator runs took $(( ($(date +%s%N) - start) / 1000000 )) ms"
fi

# POPPY
if [ "$simulator" = poppy ] || [ "$simulator" = all ]; then
  for run in "${runs[@]}"; do
    log="$BUILD/logs/poppy_$run.log"
    poppy sim -f "$BUILD/files.f" --top voq_scheduler_tb --seed 1 --threads "$THREADS" \
      "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    report "poppy $run" "$log" $?
  done
fi

# TRANSCRIPT AGAINST THE MODEL
if [ "$simulator" = trace ] || [ "$simulator" = all ]; then
  for run in "${runs[@]}"; do
    log="$BUILD/logs/trace_$run.log"
    "$BUILD/verilator/Vvoq_scheduler_tb" "+test=$run" "+period_ns=$PERIOD_NS" +trace > "$log" 2>&1
    if python3 model/check_trace.py "$log" > "$log.check"; then
      echo "PASS trace $run"
    else
      echo "FAIL trace $run ($(grep -m 1 ERROR "$log.check"))"
      failed=$((failed + 1))
    fi
  done
fi

echo "$failed failed"
[ "$failed" -eq 0 ]
