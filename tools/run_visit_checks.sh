#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "tools/run_visit_checks.sh [--patch FILE] [verilator|poppy] [RUN ...]"
  exit 2
}

patch_file=""
simulator=verilator
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || usage
      patch_file=$2
      shift 2 ;;
    verilator|poppy)
      simulator=$1
      shift ;;
    -*) usage ;;
    *)
      runs+=("$1")
      shift ;;
  esac
done

# RUN LIST
# Taken from the testbench runner, so that both always cover the same runs.
mapfile -t all_runs < <(sed -n '/^  runs=(/,/)$/p' tools/run_bench.sh | tr -d '()' | sed 's/runs=//' | tr -s ' \n' '\n' | grep -v '^$')
if [ "${#all_runs[@]}" -ne 12 ]; then
  echo "CANNOT RUN: found ${#all_runs[@]} runs in tools/run_bench.sh, not 12"
  exit 2
fi
[ "${#runs[@]}" -gt 0 ] || runs=("${all_runs[@]}")

PERIOD_NS=1.176
THREADS=4

# SOURCE COPY
# A patch is applied to a copy of rtl/, never to rtl/ itself. It must apply exactly and change
# something, or the run would check the unchanged RTL.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || { echo "CANNOT RUN: no patch $patch_file"; exit 2; }
  BUILD="${VISIT_CHECKS_BUILD:-build/visit_checks/$(basename "$patch_file" .patch)}"
  rm -rf "$BUILD/source"
  mkdir -p "$BUILD/source" "$BUILD/logs"
  cp -r rtl "$BUILD/source/rtl"
  if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$BUILD/source" \
      -i "$(realpath "$patch_file")" > "$BUILD/logs/patch.log" 2>&1; then
    cat "$BUILD/logs/patch.log"
    echo "CANNOT RUN: $patch_file does not apply to rtl/"
    exit 2
  fi
  if diff -rq rtl "$BUILD/source/rtl" > /dev/null; then
    echo "CANNOT RUN: $patch_file leaves rtl/ unchanged"
    exit 2
  fi
  source_dir="$BUILD/source/rtl"
  echo "patched copy of rtl/ with $patch_file"
else
  BUILD="${VISIT_CHECKS_BUILD:-build/visit_checks/rtl}"
  mkdir -p "$BUILD/logs"
  source_dir=rtl
fi
rm -f "$BUILD"/logs/*_run_*.log

# SOURCES
{
  echo "$source_dir/voq_pkg.sv"
  ls "$source_dir"/macros/*.sv
  ls "$source_dir"/*.sv | grep -v '/voq_pkg.sv$'
  echo tb/voq_scheduler_tb.sv
  echo tb/voq_visit_checks.sv
} > "$BUILD/files.f"

for file in $(cat "$BUILD/files.f"); do
  [ -f "$file" ] || { echo "CANNOT RUN: missing $file"; exit 2; }
done

need() {
  command -v "$1" > /dev/null || { echo "CANNOT RUN: $1 is not on PATH"; exit 2; }
}

failed=0
broken=0

# VERDICT
# Verilator closes with summary lines of its own, which start with "- ", and the checker prints its
# count after the bench's verdict. A run without a count never reached the end, and a run without
# a checked visit has checked nothing.
report() {
  local name=$1 log=$2 status=$3 took=$4
  local last counts visits dropped failures
  last=$(grep -v -e '^- ' -e '^VISIT CHECKS ' "$log" | tail -n 1)
  counts=$(grep -m 1 '^VISIT CHECKS ' "$log")
  visits=$(sed -n 's/^VISIT CHECKS visits \([0-9]*\) .*/\1/p' <<< "$counts")
  dropped=$(sed -n 's/.* dropped \([0-9]*\) .*/\1/p' <<< "$counts")
  failures=$(sed -n 's/.* failures \([0-9]*\)$/\1/p' <<< "$counts")
  if grep -q -E 'VISIT CHECK FAIL|BENCH FAIL|%Error|Assertion failed|ERROR' "$log" \
      || { [ -n "$failures" ] && [ "$failures" -ne 0 ]; }; then
    echo "FAIL $name (exit $status, $(grep -m 1 -E 'VISIT CHECK FAIL|BENCH FAIL|%Error|Assertion failed|ERROR' "$log"))"
    failed=$((failed + 1))
  elif [ -z "$visits" ] || [ -z "$dropped" ] || [ -z "$failures" ]; then
    echo "CANNOT RUN $name (exit $status, no visit count: $last)"
    broken=$((broken + 1))
  elif [ "$visits" -le "$dropped" ]; then
    echo "CANNOT RUN $name (no visit checked)"
    broken=$((broken + 1))
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS $name ${counts#VISIT CHECKS }, $took ms"
  else
    echo "FAIL $name (exit $status, last line: $last)"
    failed=$((failed + 1))
  fi
}

# VERILATOR
# The error limit lets a run go on after a failed check, so that its count is printed. The verdict
# above then fails the run on the messages, since the exit status stays 0.
if [ "$simulator" = verilator ]; then
  need verilator
  start=$(date +%s%N)
  if ! verilator --binary --timing --assert -j "$THREADS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module voq_scheduler_tb -Mdir "$BUILD/verilator" -f "$BUILD/files.f" \
      > "$BUILD/logs/verilator_build.log" 2>&1; then
    tail -n 20 "$BUILD/logs/verilator_build.log"
    echo "CANNOT RUN: verilator build failed"
    exit 2
  fi
  echo "verilator build took $(( ($(date +%s%N) - start) / 1000000 )) ms"
  for run in "${runs[@]}"; do
    log="$BUILD/logs/verilator_run_$run.log"
    start=$(date +%s%N)
    "$BUILD/verilator/Vvoq_scheduler_tb" "+test=$run" "+period_ns=$PERIOD_NS" +verilator+error+limit+1000 \
      > "$log" 2>&1
    status=$?
    report "verilator $run" "$log" $status $(( ($(date +%s%N) - start) / 1000000 ))
  done
fi

# POPPY
# The simulator compiles and runs in one call, and exits 1 on $error.
if [ "$simulator" = poppy ]; then
  need poppy
  for run in "${runs[@]}"; do
    log="$BUILD/logs/poppy_run_$run.log"
    start=$(date +%s%N)
    poppy sim -f "$BUILD/files.f" --top voq_scheduler_tb --seed 1 --threads "$THREADS" \
      "+test=$run" "+period_ns=$PERIOD_NS" > "$log" 2>&1
    status=$?
    report "poppy $run" "$log" $status $(( ($(date +%s%N) - start) / 1000000 ))
  done
fi

# EXIT
# 0 when every run passes, 1 when one fails, 2 when one could not run.
echo "$failed failed, $broken could not run"
[ "$broken" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
exit 0
