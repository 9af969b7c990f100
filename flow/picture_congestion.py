import os
import re

import pya

# OUTLINE AND MACROS
# The die and the macros are taken from the placed DEF as landmarks under the congestion, with the
# macro sizes from their LEF.
sizes = {}
for path in lef_files.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and name.startswith("fakeregfile"):
            sizes[name] = (float(words[1]), float(words[3]))

definition = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(900, 0)
macro_layer = layout.layer(901, 0)
top.shapes(die_layer).insert(pya.DBox(*die))
placed = re.compile(r"- \S+ (\S+) [^;]*?\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)")
for master, x, y, orientation in placed.findall(definition):
    if master in sizes:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        top.shapes(macro_layer).insert(pya.DBox(left, bottom, left + width, bottom + height))

# CONGESTION
# Each gcell of the router's report goes on one of three layers by how many tracks it lacks.
bands = [(1, 2, layout.layer(902, 1)), (3, 5, layout.layer(902, 2)), (6, 10**6, layout.layer(902, 3))]
pattern = re.compile(r"congestion:(\d+).*?bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", re.S)
text = open(report).read() if os.path.exists(report) else ""
count = 0
for match in pattern.finditer(text):
    over = int(match.group(1))
    box = pya.DBox(*(float(value) for value in match.groups()[1:]))
    for low, high, layer in bands:
        if low <= over <= high:
            top.shapes(layer).insert(box)
            count += 1

# PICTURE
styles = {(900, 0): (0xffffff, 0x808080), (901, 0): (0xd6eaf8, 0x1f4e79),
          (902, 1): (0xf4d03f, 0xf4d03f), (902, 2): (0xe67e22, 0xe67e22), (902, 3): (0xc0392b, 0xc0392b)}
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for (number, datatype), (fill, frame) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = datatype
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, 1200, 620)
print(f"picture_congestion: {count} crowded gcells drawn in {image}")
