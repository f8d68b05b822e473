# GDS merge of the routed layout

import fnmatch
import os
import sys

import klayout.db as db

def_file = os.environ["LAYOUT_DEF"]
gds_file = os.environ["LAYOUT_GDS"]
technology_file = os.environ["LAYOUT_LYT"]
lef_files = os.environ["LAYOUT_LEFS"].split()
cell_gds_files = os.environ["LAYOUT_CELL_GDS"].split()
allowed_empty = os.environ.get("LAYOUT_ALLOW_EMPTY", "").split()

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because a technology file counts them from
# the DEF's folder and the vias are then lost with only a warning.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
print(f"merge: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cell()

# Fill the cells from the kit's layouts and drop the ones not placed
for path in cell_gds_files:
    print(f"merge: reading {path}")
    layout.read(path)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Check that only the allowed cells stay empty
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed_empty):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    print(f"merge: no layout for {len(missing)} cells: {' '.join(sorted(missing))}")
    sys.exit(1)

# Write the merged layout
layout.write(gds_file)
print(f"merge: wrote {gds_file}, top cell {top.name}, {len(list(top.called_cells()))} cells")
