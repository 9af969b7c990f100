import os
import re
import sys

import pya

# LEF paths would count from the DEF's folder, so they are made absolute.
lef_list = [os.path.abspath(path) for path in lef_files.split()]
gds_list = cell_gds_files.split()
empty_allowed = re.compile(allow_empty) if allow_empty else None

# DEF WITH THE PLATFORM'S LAYER MAP
# Cells come in as empty placeholders named by their macros, so that the cell GDS files fill them and
# every placed cell stays an instance.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_list
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in {def_file}")

# CELL LAYOUTS
used = {layout.cell(index).name for index in top_cell.each_child_cell()}
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_list:
    layout.read(path, cell_options)

# EMPTY CELLS
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0:
        if empty_allowed and empty_allowed.fullmatch(name):
            print(f"gds: {name} stays empty")
        else:
            missing.append(name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(missing))

# ONE TOP CELL
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top]:
    layout.prune_cell(index, -1)
if len(layout.top_cells()) != 1:
    sys.exit("gds: more than one top cell is left")

layout.write(out_file)
print(f"gds: wrote {out_file} with {len(used)} cells from {len(gds_list)} libraries")
