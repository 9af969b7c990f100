#!/usr/bin/env bash
set -euo pipefail
netlist=$1
cells=$2
work=$3
mkdir -p "$work"

python3 scripts/xprop_bench.py --netlist "$netlist" --output "$work/xprop_tb.sv"

poppy sim -nospecify --threads 4 --seed 1 --top xprop_tb \
    "$cells" rtl/macros/fakeregfile_64x64.sv "$netlist" "$work/xprop_tb.sv" > "$work/sim.log" 2>&1 \
    || { tail -30 "$work/sim.log"; exit 1; }
grep 'xprop:' "$work/sim.log"
