#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The kit ships RVT models only. The LVT and SLVT cells behave alike and differ by their suffix.
    folder = Path(arguments.platform) / "verilog" / "stdcell"
    sources = []
    for group in GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise SystemExit(f"cell_models: expected one {group} model in {folder}, found {len(found)}")
        sources.append(found[0].read_text())

    # Every file repeats the same primitives, so each is written once.
    primitives = {}
    parts = []
    for text in sources:
        for block in PRIMITIVE.findall(text):
            primitives.setdefault(block.split("(")[0].split()[1], block)
        cells_only = PRIMITIVE.sub("", text)
        for suffix in ["R", "L", "SL"]:
            parts.append(cells_only.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
    parts = list(primitives.values()) + parts
    Path(arguments.output).write_text("\n".join(parts))
    print(f"cell_models: wrote {arguments.output}")


if __name__ == "__main__":
    main()
