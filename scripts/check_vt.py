#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()

    # Taps and fill are left out of the netlist, so every cell counted here carries logic.
    counts = Counter(FLAVOURS[suffix] for _, suffix in CELL.findall(Path(arguments.netlist).read_text()))
    total = sum(counts.values())
    if total == 0:
        sys.exit("check_vt: no standard cells in the netlist")
    for flavour in ["LVT", "RVT", "SLVT", "SRAM"]:
        print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.2f} %")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.max_pct:
        sys.exit(f"check_vt: SLVT holds {share:.2f} % of {total} cells, above {arguments.max_pct} %")
    print(f"check_vt: SLVT holds {share:.2f} % of {total} cells, within {arguments.max_pct} %")


if __name__ == "__main__":
    main()
