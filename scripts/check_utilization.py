#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def lef_sizes(folder):
    sizes = {}
    classes = {}
    for path in Path(folder).glob("*.lef"):
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    rows = []
    for match in re.finditer(r"^\s*ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", rest)
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        components.append((name, master, location))
    return die, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    sizes, classes = lef_sizes(Path(arguments.platform) / "lef")
    plan_die, plan_rows, plan_components = read_def(arguments.floorplan)
    die, rows, components = read_def(arguments.final)
    faults = []

    # OUTLINE AND ROWS
    if die != plan_die:
        faults.append(f"die {die} differs from the floorplan's {plan_die}")
    # Rows are cut around the macros after the floorplan, so only their extent is compared.
    def extent(row_list):
        return tuple(round(value, 3) for value in (
            min(x for x, _, _ in row_list), min(y for _, y, _ in row_list),
            max(x + width for x, _, width in row_list), max(y for _, y, _ in row_list)))

    if extent(rows) != extent(plan_rows):
        faults.append(f"rows span {extent(rows)}, the floorplan's {extent(plan_rows)}")

    # MACROS
    def macros(items):
        return {name: location for name, master, location in items if classes.get(master) == "BLOCK"}

    plan_macros = macros(plan_components)
    final_macros = macros(components)
    for name, location in plan_macros.items():
        if final_macros.get(name) != location:
            faults.append(f"macro {name} stands at {final_macros.get(name)}, the floorplan has {location}")

    # FILL
    # Every row must be covered end to end by cells, taps and fill.
    row_height = min(sizes[master][1] for _, master, _ in components if master in sizes and classes.get(master) == "CORE")
    by_row = {}
    for name, master, location in components:
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        if classes.get(master) == "BLOCK":
            continue
        width = sizes[master][0]
        by_row.setdefault(round(location[1], 3), []).append((location[0], location[0] + width))
    gaps = 0
    for x, y, width in rows:
        spans = sorted(span for span in by_row.get(round(y, 3), []) if span[1] > x and span[0] < x + width)
        reach = x
        for start, end in spans:
            if start > reach + 1e-6:
                gaps += 1
            reach = max(reach, end)
        if reach < x + width - 1e-6:
            gaps += 1
    if gaps:
        faults.append(f"{gaps} gaps in the rows are left unfilled")

    # UTILIZATION
    # Cells, taps and macros over the core, as at the floorplan. Fill is left out.
    def utilization(items, row_list):
        core_x = min(x for x, _, _ in row_list), max(x + width for x, _, width in row_list)
        core_y = min(y for _, y, _ in row_list), max(y for _, y, _ in row_list) + row_height
        core = (core_x[1] - core_x[0]) * (core_y[1] - core_y[0])
        used = sum(sizes[master][0] * sizes[master][1] for _, master, _ in items
                   if master in sizes and classes.get(master) in ("CORE", "BLOCK") and not PHYSICAL.match(master))
        return 100.0 * used / core

    start = utilization(plan_components, plan_rows)
    end = utilization(components, rows)
    taps = sum(1 for _, master, _ in components if TAP.match(master))
    print(f"utilization: floorplan {start:.1f} %, final {end:.1f} % ({len(components)} instances, {taps} taps, "
          f"{len(final_macros)} macros)")
    if faults:
        for fault in faults:
            print("check_utilization: " + fault)
        sys.exit(1)
    print("check_utilization: outline, rows and macros as in the floorplan, every row filled")


if __name__ == "__main__":
    main()
