#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "tools/run_unit_bench.sh [--patch FILE] [verilator|poppy|all]"
  exit 2
}

patch_file=""
simulator=all
while [ $# -gt 0 ]; do
  case "$1" in
    --patch)
      [ $# -ge 2 ] || usage
      patch_file=$2
      shift 2 ;;
    verilator|poppy|all)
      simulator=$1
      shift ;;
    *) usage ;;
  esac
done

THREADS=4
TOP=voq_update_pipe_tb

# SOURCE COPY
# A patch is applied to a copy of rtl/, never to rtl/ itself. It must apply exactly and change
# something, or the run would test the unchanged RTL.
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || { echo "CANNOT RUN: no patch $patch_file"; exit 2; }
  BUILD="${UNIT_BENCH_BUILD:-build/unit_bench/$(basename "$patch_file" .patch)}"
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
  BUILD="${UNIT_BENCH_BUILD:-build/unit_bench/rtl}"
  mkdir -p "$BUILD/logs"
  source_dir=rtl
fi

# SOURCES
{
  echo "$source_dir/voq_pkg.sv"
  ls "$source_dir"/macros/*.sv
  echo "$source_dir/voq_ram.sv"
  echo "$source_dir/voq_update_pipe.sv"
  echo tb/voq_update_pipe_tb.sv
} > "$BUILD/files.f"

for file in $(cat "$BUILD/files.f"); do
  [ -f "$file" ] || { echo "CANNOT RUN: missing $file"; exit 2; }
done

failed=0
broken=0

# A run passes only on exit 0 with BENCH PASS as its last line. Verilator closes with summary lines
# of its own, which start with "- ". A log without a CASE line never reached the bench.
report() {
  local name=$1 log=$2 status=$3
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if ! grep -q '^CASE ' "$log"; then
    echo "CANNOT RUN $name (exit $status, $(grep -m 1 -iE 'error' "$log"))"
    broken=$((broken + 1))
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion|ERROR' "$log"))"
    failed=$((failed + 1))
  fi
}

need() {
  command -v "$1" > /dev/null || { echo "CANNOT RUN: $1 is not on PATH"; exit 2; }
}

# VERILATOR
if [ "$simulator" = verilator ] || [ "$simulator" = all ]; then
  need verilator
  start=$(date +%s%N)
  if ! verilator --binary --timing --assert -j "$THREADS" --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$TOP" -Mdir "$BUILD/verilator" -f "$BUILD/files.f" \
      > "$BUILD/logs/verilator_build.log" 2>&1; then
    tail -n 20 "$BUILD/logs/verilator_build.log"
    echo "CANNOT RUN: verilator build failed"
    exit 2
  fi
  built=$(date +%s%N)
  log="$BUILD/logs/verilator.log"
  "$BUILD/verilator/V$TOP" > "$log" 2>&1
  report verilator "$log" $?
  echo "verilator build took $(( (built - start) / 1000000 )) ms, run $(( ($(date +%s%N) - built) / 1000000 )) ms"
fi

# POPPY
# The simulator compiles and runs in one call, and exits 1 on $error or a failed assertion.
if [ "$simulator" = poppy ] || [ "$simulator" = all ]; then
  need poppy
  start=$(date +%s%N)
  log="$BUILD/logs/poppy.log"
  poppy sim -f "$BUILD/files.f" --top "$TOP" --seed 1 --threads "$THREADS" > "$log" 2>&1
  report poppy "$log" $?
  echo "poppy compile and run took $(( ($(date +%s%N) - start) / 1000000 )) ms"
fi

# EXIT
# 0 when every run passes, 1 when one fails, 2 when one could not run.
echo "$failed failed, $broken could not run"
[ "$broken" -eq 0 ] || exit 2
[ "$failed" -eq 0 ] || exit 1
exit 0
