#!/usr/bin/env bash
set -euo pipefail
netlist=$1
cells=$2
work=$3
mkdir -p "$work"

python3 scripts/scan_bench.py --netlist "$netlist" --output "$work/scan_shift_tb.sv" | tee "$work/chains.txt"

poppy sim -nospecify --threads 4 --seed 1 --top scan_shift_tb \
    "$cells" rtl/macros/fakeregfile_64x64.sv "$netlist" "$work/scan_shift_tb.sv" > "$work/sim.log" 2>&1 \
    || { tail -30 "$work/sim.log"; exit 1; }
grep 'scan shift:' "$work/sim.log"
