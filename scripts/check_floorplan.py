#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
UTILIZATION_TOLERANCE = 1.5
ASPECT_TOLERANCE = 0.02


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or match.group(2).startswith("["):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


# LEF
def read_lefs(folder):
    cells = {}
    for path in sorted(Path(folder).glob("*.lef")):
        cell = None
        pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                cell = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                cells[words[1]] = cell
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                cell["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                cell["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# DEF
def sections(path):
    found = {}
    name = None
    lines = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            name = words[0]
            lines = []
        elif name is not None and words[:2] == ["END", name]:
            found[name] = " ".join(lines)
            name = None
        elif name is not None:
            lines.append(line)
        elif words[0] in ("DIEAREA", "UNITS", "ROW"):
            found.setdefault(words[0], []).append(words)
    return found


def statements(text):
    return [part.split() for part in re.split(r"(?:^|\s);", text) if part.strip().startswith("-")]


def read_def(path):
    found = sections(path)
    units = float(found["UNITS"][0][3])
    die = [float(word) / units for word in found["DIEAREA"][0] if re.fullmatch(r"-?\d+", word)]
    rows = []
    for words in found.get("ROW", []):
        x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
        rows.append((x / units, y / units, (x + count * step) / units, words[2]))
    design = {"units": units, "die": die, "rows": rows, "components": {}, "pins": {}, "nets": {}, "special_layers": set()}

    for words in statements(found.get("COMPONENTS", "")):
        entry = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=word, x=float(words[index + 2]) / units, y=float(words[index + 3]) / units,
                             orient=words[index + 5])
        design["components"][words[1]] = entry

    for words in statements(found.get("PINS", "")):
        entry = {"net": None, "direction": None, "layers": [], "x": None, "y": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER":
                entry["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM"):
                entry.update(x=float(words[index + 2]) / units, y=float(words[index + 3]) / units)
        design["pins"][words[1]] = entry

    for words in statements(found.get("NETS", "")):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:]).split("+")[0])
        design["nets"][words[1]] = connections

    for words in statements(found.get("SPECIALNETS", "")):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        self.notes.append(message)


def area_of(design, cells):
    total = 0.0
    for entry in design["components"].values():
        width, height = cells[entry["master"]]["size"]
        total += width * height
    return total


def box_of(entry, cells):
    width, height = cells[entry["master"]]["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# CHECKS
def check_outline(check, settings, floorplan, cells):
    left = min(row[0] for row in floorplan["rows"])
    right = max(row[2] for row in floorplan["rows"])
    bottom = min(row[1] for row in floorplan["rows"])
    row_height = cells[floorplan["rows"][0][3]]["size"][1]
    top = max(row[1] for row in floorplan["rows"]) + row_height
    core = (right - left) * (top - bottom)
    utilization = 100.0 * area_of(floorplan, cells) / core
    site_width = cells[floorplan["rows"][0][3]]["size"][0]
    rows = len(floorplan["rows"])
    sites = round((right - left) / site_width)
    wanted_rows = int(settings["CORE_ROWS"])
    wanted_sites = int(settings["CORE_SITES"])
    check.note(f"core {right - left:.2f} x {top - bottom:.2f} um, {rows} rows of {sites} sites, "
               f"utilization at the floorplan {utilization:.1f}%")
    check.expect(rows == wanted_rows and sites == wanted_sites,
                 f"core has {rows} rows of {sites} sites, not the frozen {wanted_rows} of {wanted_sites}")
    target = float(settings["CORE_UTILIZATION"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan is {utilization:.1f}%, not {target:.0f}% within {UTILIZATION_TOLERANCE}")
    aspect = (top - bottom) / (right - left)
    wanted = float(settings["CORE_ASPECT_RATIO"])
    check.expect(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                 f"core height over width is {aspect:.3f}, not {wanted}")
    return left, bottom, right, top


def check_macros(check, settings, design, cells, core):
    halo = float(settings["MACRO_PLACE_HALO"])

    def orientation(name):
        return ORIENTATIONS.get(settings[name], settings[name])
    macros = {name: entry for name, entry in design["components"].items() if cells[entry["master"]]["class"].startswith("BLOCK")}
    check.expect(len(macros) == 9, f"{len(macros)} macros, not 9")
    boxes = {}
    for name, entry in macros.items():
        if not check.expect(entry["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {name} is not placed"):
            continue
        box = box_of(entry, cells)
        boxes[name] = box
        check.expect(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                     f"macro {name} is not inside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            check.expect(not overlaps(boxes[first], boxes[second]), f"macros {first} and {second} overlap")

    # Head over deficit in each column, eligibility east of the columns
    def matching(pattern):
        return sorted((name for name in boxes if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)),
                      key=lambda name: boxes[name][0])
    eligibility = matching(settings["ELIGIBILITY_PATTERN"])
    deficit = [name for name in matching(settings["DEFICIT_BANK_PATTERN"]) if name not in eligibility]
    head = [name for name in matching(settings["HEAD_BANK_PATTERN"]) if name not in eligibility]
    check.expect(len(deficit) == 4 and len(head) == 4 and len(eligibility) == 1,
                 "macros are not four deficit banks, four head banks and one eligibility macro")
    for lower, upper in zip(deficit, head):
        check.expect(abs(boxes[lower][0] - boxes[upper][0]) < 0.01 and boxes[upper][1] >= boxes[lower][3],
                     f"{upper} is not stacked on {lower}")

    # Pins of the two columns of a pair face their shared channel
    for column, (lower, upper) in enumerate(zip(deficit, head)):
        side = "EAST" if column % 2 else "WEST"
        for name, wanted in ((lower, orientation(f"DEFICIT_{side}_ORIENTATION")), (upper, orientation(f"HEAD_{side}_ORIENTATION"))):
            got = design["components"][name]["orient"]
            check.expect(got == wanted, f"macro {name} is {got}, not {wanted} ({side.lower()} column of its pair)")
    for name in eligibility:
        got = design["components"][name]["orient"]
        check.expect(got == orientation("ELIGIBILITY_ORIENTATION"), f"macro {name} is {got}, not {orientation('ELIGIBILITY_ORIENTATION')}")
    if eligibility and deficit:
        check.expect(boxes[eligibility[0]][0] > max(boxes[name][2] for name in deficit + head),
                     "the eligibility macro is not east of the bank columns")

    # Keep-outs
    intruders = []
    for name, entry in design["components"].items():
        if name in boxes or entry["x"] is None:
            continue
        box = box_of(entry, cells)
        for macro, macro_box in boxes.items():
            grown = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlaps(box, grown):
                intruders.append(f"{name} in the halo of {macro}")
    check.expect(not intruders, f"{len(intruders)} cells inside macro halos, such as {intruders[:3]}")


def check_pins(check, settings, design):
    left, bottom, right, top = design["die"]
    edges = {"west": settings["PINS_WEST"].split(), "east": settings["PINS_EAST"].split(), "north": settings["PINS_NORTH"].split()}
    for name, entry in design["pins"].items():
        if entry["special"] or entry["net"] in ("VDD", "VSS"):
            continue
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not check.expect(len(wanted) == 1, f"pin {name} belongs to no single edge"):
            continue
        if not check.expect(entry["x"] is not None, f"pin {name} is not placed"):
            continue
        at = {"west": abs(entry["x"] - left) < 0.5, "east": abs(entry["x"] - right) < 0.5, "north": abs(entry["y"] - top) < 0.5}
        check.expect(at[wanted[0]], f"pin {name} is not on the {wanted[0]} edge")


def check_layers(check, settings, design):
    highest = layer_number(settings["MAX_ROUTING_LAYER"])
    check.expect(highest is not None and highest <= 7, f"signals may route up to {settings['MAX_ROUTING_LAYER']}, above M7")
    check.expect(layer_number(settings["MIN_ROUTING_LAYER"]) >= 1, "the lowest routing layer is below M1")
    for name, entry in design["pins"].items():
        for layer in entry["layers"]:
            number = layer_number(layer)
            check.expect(number is not None and number <= 7, f"pin {name} lies on {layer}, above M7")
    above = sorted(layer for layer in design["special_layers"] if (layer_number(layer) or 0) > 7)
    check.expect(not above, f"supply wires on {above}, which belong to the chip")


def check_scan(check, settings, design, cells):
    drivers = {}
    readers = {}
    pin_of_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_of_net.setdefault(net, []).append(pin)
                continue
            master = design["components"][owner]["master"]
            if pin in cells[master]["outputs"]:
                drivers[net] = (owner, pin)
            readers.setdefault((owner, pin), net)
    net_of = readers

    def is_flop(owner):
        return owner in design["components"] and design["components"][owner]["master"].startswith("SDFH")

    def trace_back(net):
        for _ in range(64):
            ports = [pin for pin in pin_of_net.get(net, []) if design["pins"][pin]["direction"] == "INPUT"]
            if ports:
                return "port", ports[0]
            if net not in drivers:
                return "none", None
            owner, pin = drivers[net]
            master = design["components"][owner]["master"]
            if master.startswith("ICG"):
                net = net_of.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((owner, "A"))
            else:
                return "inst", owner
        return "none", None

    flops = [name for name in design["components"] if is_flop(name)]
    domain = {}
    for flop in flops:
        kind, source = trace_back(net_of.get((flop, "CLK")))
        domain[flop] = source if kind == "port" else None
    check.expect(all(domain.values()), "some scan flops are clocked by no port")
    def cone_sources(net, depth):
        kind, source = trace_back(net)
        if kind != "inst" or is_flop(source) or depth == 0:
            return [(kind, source)]
        master = design["components"][source]["master"]
        found = []
        for pin, input_net in inputs_of.get(source, []):
            if pin not in cells[master]["outputs"]:
                found.extend(cone_sources(input_net, depth - 1))
        return found

    inputs_of = {}
    for (owner, pin), net in net_of.items():
        inputs_of.setdefault(owner, []).append((pin, net))
    first_stages = set()
    for flop in flops:
        for kind, source in cone_sources(net_of.get((flop, "D")), 4):
            if (kind == "port" and source.endswith("_rst_n")) or (kind == "inst" and is_flop(source) and domain[source] != domain[flop]):
                first_stages.add(flop)

    def follow(net):
        # The next SI, or the scan_out port, behind any buffers and inverters that repair put on the link
        found = set()
        ends = False
        queue = [net]
        visited = set()
        while queue:
            net = queue.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if any(pin.startswith("scan_out") for pin in pin_of_net.get(net, [])):
                ends = True
            for owner, pin in design["nets"].get(net, []):
                if owner == "PIN" or (owner, pin) == drivers.get(net):
                    continue
                if pin == "SI" and is_flop(owner):
                    found.add(owner)
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", design["components"][owner]["master"]):
                    queue.append(net_of.get((owner, "Y")))
        if len(found) == 1 and not ends:
            return found.pop(), visited
        return None, visited

    count = int(settings["SCAN_CHAINS"])
    fabric = int(settings["SCAN_FABRIC_CHAIN"])
    lengths = {}
    seen = set()
    for chain in range(count):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        if not check.expect(port_in in design["pins"] and port_out in design["pins"], f"chain {chain} has no ports"):
            continue
        flop, nets = follow(design["pins"][port_in]["net"])
        order = []
        while flop is not None and flop not in seen:
            seen.add(flop)
            order.append(flop)
            flop, nets = follow(net_of.get((flop, "QN")))
        reached = bool(order) and any(port_out in pin_of_net.get(net, []) for net in nets)
        if not check.expect(order and reached, f"chain {chain} does not run from {port_in} to {port_out}"):
            continue
        lengths[chain] = len(order)
        clocks = {domain[flop] for flop in order}
        wanted = "fabric_clk" if chain == fabric else "core_clk"
        check.expect(clocks == {wanted}, f"chain {chain} runs on {sorted(filter(None, clocks))}, not {wanted}")
        check.expect(order[-1] not in first_stages, f"chain {chain} ends on the synchronizer first stage {order[-1]}")
    check.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    core = [length for chain, length in lengths.items() if chain != fabric]
    if core:
        check.expect(max(core) - min(core) <= max(2, max(core) // 100), f"core chains are unbalanced: {core}")
    check.note(f"chains {[lengths.get(chain) for chain in range(count)]}, {len(first_stages)} synchronizer first stages")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before taps and scan")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    cells = read_lefs(Path(arguments.platform) / "lef")
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)

    check = Checker()
    core = check_outline(check, settings, floorplan, cells)
    check_macros(check, settings, placed, cells, core)
    check_pins(check, settings, placed)
    check_layers(check, settings, placed)
    check_scan(check, settings, placed, cells)

    for line in check.notes:
        print(line)
    for line in check.failures:
        print("FAIL", line)
    print(f"{len(check.failures)} failed" if check.failures else "floorplan and scan checks passed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
