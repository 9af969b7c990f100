import re
from collections import Counter, defaultdict

import pya

# UNITS
# Registers and macros keep the hierarchy in their names. Gates lost it in synthesis, so a gate
# takes the unit that most of its neighbours have, spreading out from the registers.
units = [
    ("Intake", 0x1f77b4, ("intake.", "config_unit.", "credit_sync.", "core_reset_sync.", "fabric_reset_sync.")),
    ("Update pipeline", 0xff7f0e, ("update.",)),
    ("State maps", 0x2ca02c, ("maps.",)),
    ("Bitmap", 0xd62728, ("bitmap.",)),
    ("Class engines 0-7", 0x9467bd, ("g_engine[",)),
    ("Visit lane", 0x8c564b, ("visit_lane.",)),
    ("Quantum table", 0xe377c2, ("quantum_table.",)),
    ("Grant stage", 0x17becf, ("grant.",)),
]
macro_colour, inserted_colour = 0x8c8c8c, 0xdcdcdc
macro_roles = {"deficit_bank": "deficit", "head_bank": "head", "eligibility": "eligibility"}
pin_labels = [("qm_", "^qm_"), ("fab_", "^fab"), ("cmd_", "^cmd_"),
              ("core_clk", "^core_clk$"), ("reset", "^core_rst_n$"), ("scan", "^scan_en$")]
ignored_pins = {"CLK", "SE", "SI"}  # clock and scan stitching cross every unit
fanout_limit = 16

# LIBRARY SIZES
sizes = {}
for path in lef_files.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

# DEF
sections = defaultdict(list)
section = None
for line in open(def_file):
    words = line.split(None, 1)
    if words and words[0] in ("COMPONENTS", "PINS", "NETS"):
        section = words[0]
    elif words and words[0] == "END":
        section = None
    elif section:
        sections[section].append(line)
definition = open(def_file).read(4096)
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]

placed = re.compile(r"- (\S+) (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)")
cells = {}
for name, master, x, y, orientation in placed.findall(" ".join(sections["COMPONENTS"])):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / scale, float(y) / scale
    cells[name.replace("\\", "")] = (master, pya.DBox(left, bottom, left + width, bottom + height))

pins = {}
for name, x, y in re.findall(r"- (\S+) [^;]*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", " ".join(sections["PINS"])):
    pins[name] = (float(x) / scale, float(y) / scale)

# NETS
neighbours = defaultdict(list)
members = []
for line in sections["NETS"] + ["- end"]:
    if line.lstrip().startswith("- "):
        if 2 <= len(members) <= fanout_limit:
            for cell in members:
                neighbours[cell].extend(other for other in members if other != cell)
        members, connecting = [], True
        line = line.split(None, 2)[-1]
    if connecting:
        for cell, pin in re.findall(r"\( (\S+) (\S+) \)", re.split(r" \+|;", line)[0]):
            if cell != "PIN" and pin not in ignored_pins:
                members.append(cell.replace("\\", ""))
        connecting = not re.search(r"\+|;", line)

# NAMED CELLS
unit_of = {}
for name in cells:
    for unit, _, prefixes in units:
        if name.startswith(prefixes):
            unit_of[name] = unit
named = Counter(unit_of[name] for name in unit_of if not cells[name][0].startswith("fakeregfile"))
missing = [unit for unit, _, _ in units if not named[unit]]
if missing:
    raise RuntimeError(f"picture_units: no cell of {', '.join(missing)} in {def_file}")

# SPREAD TO GATES
frontier = set(unit_of)
while frontier:
    votes = {}
    for cell in {other for name in frontier for other in neighbours[name]} - set(unit_of):
        counts = Counter(unit_of[other] for other in neighbours[cell] if other in unit_of)
        votes[cell] = counts.most_common(1)[0][0]
    unit_of.update(votes)
    frontier = set(votes)

# Cells that the layout flow added (taps, fill, port and repair buffers, clock tree) carry the
# spread but are drawn grey, because their place follows the wires rather than a unit.
def synthesized(name):
    return "." in name or name.startswith("_")

spread = Counter(unit_of[name] for name in cells if name in unit_of and synthesized(name) and "." not in name)
inserted = sum(1 for name in cells if not synthesized(name))
unmatched = sum(1 for name in cells if synthesized(name) and name not in unit_of)

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
styles = []

def layer(fill, frame=None):
    styles.append((fill, frame if frame is not None else fill))
    return layout.layer(len(styles), 0)

centre = pya.HAlign.HAlignCenter

def text(string, x, y, height, align=pya.HAlign.HAlignLeft, target=None, rotation=0):
    label = pya.DText(string, pya.DTrans(rotation, False, x, y), height, -1)
    label.halign, label.valign = align, pya.VAlign.VAlignCenter
    top.shapes(text_layer if target is None else target).insert(label)

die_layer = layer(0xffffff, 0x404040)
inserted_layer = layer(inserted_colour)
unit_layers = {unit: layer(colour) for unit, colour, _ in units}
macro_layer = layer(macro_colour, 0x404040)
badge_layer = layer(0xffffff, 0x404040)
pin_layer = layer(0x202020)
text_layer = layer(0x000000)
macro_text_layer = layer(0xffffff)

top.shapes(die_layer).insert(pya.DBox(*die))
for name, (master, box) in cells.items():
    if master.startswith("fakeregfile"):
        top.shapes(macro_layer).insert(box)
        role = next(label for key, label in macro_roles.items() if key in name)
        bank = re.search(r"g_bank\[(\d)\]", name)
        label = f"{role} {bank.group(1)}" if bank else role
        text(label, box.center().x, box.center().y, 3.2, centre, macro_text_layer, 1)
    elif synthesized(name) and name in unit_of:
        top.shapes(unit_layers[unit_of[name]]).insert(box)
    else:
        top.shapes(inserted_layer).insert(box)

# ENGINE NUMBERS
# Each number sits at the middle of its engine's registers.
for engine in range(8):
    centres = [box.center() for name, (_, box) in cells.items() if name.startswith(f"g_engine[{engine}]")]
    middle = len(centres) // 2
    x, y = sorted(point.x for point in centres)[middle], sorted(point.y for point in centres)[middle]
    top.shapes(badge_layer).insert(pya.DBox(x - 3.0, y - 3.5, x + 3.0, y + 3.5))
    text(str(engine), x, y, 5.0, centre)

# PINS
left, bottom, right, upper = die
for name, (x, y) in pins.items():
    if x <= left + 0.5:
        top.shapes(pin_layer).insert(pya.DBox(x - 2.0, y - 0.15, x, y + 0.15))
    elif x >= right - 0.5:
        top.shapes(pin_layer).insert(pya.DBox(x, y - 0.15, x + 2.0, y + 0.15))
    elif y >= upper - 0.5:
        top.shapes(pin_layer).insert(pya.DBox(x - 0.15, y, x + 0.15, y + 2.0))
for label, pattern in pin_labels:
    spots = sorted(position for name, position in pins.items() if re.search(pattern, name))
    x, y = spots[len(spots) // 2]
    if x <= left + 0.5:
        text(label, x - 3.0, y, 3.5, pya.HAlign.HAlignRight)
    elif x >= right - 0.5:
        text(label, x + 3.0, y, 3.5)
    else:
        text(label, x, y + 4.5, 3.5, centre)

# LEGEND
entries = [(unit, unit_layers[unit]) for unit, _, _ in units]
entries += [("SRAM macros", macro_layer), ("Buffers, taps, fill", inserted_layer)]
columns = 4
pitch = (right - left) / columns
for index, (label, target) in enumerate(entries):
    x = left + pitch * (index % columns)
    y = bottom - 8.0 - 6.0 * (index // columns)
    top.shapes(target).insert(pya.DBox(x, y, x + 3.5, y + 3.5))
    text(label, x + 5.0, y + 1.75, 3.2)

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.clear_layers()
for number, (fill, frame) in enumerate(styles, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = top.dbbox().enlarged(16.0, 8.0)
view.zoom_box(frame)
view.save_image(image, 900, round(900 * frame.height() / frame.width()))

for unit, _, _ in units:
    print(f"picture_units: {unit}: {named[unit]} by name, {spread[unit]} gates by connection")
print(f"picture_units: {inserted} cells added by the layout flow, {unmatched} gates matched no unit")
print(f"picture_units: drawn in {image}")
