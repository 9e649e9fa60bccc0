# ==============================================================================
# gds.py : merge a routed DEF with its cell layouts
# ==============================================================================

# KLayout runs this script with -rd for each of: def_file, gds_file,
# tech_file, lef_files, cell_files and empty_cells (regular expressions).

import os
import re
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)

# The technology's LEF list counts from the DEF's folder, so the flow's own
# list replaces it, or vias would be lost without an error. Relative paths
# would count from there too, so every path is made absolute.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
config.read_lef_with_def = False

# Cells come from their GDS as instances, found by each LEF macro's FOREIGN
# name. A macro that has no layout stays an empty cell of its own name.
config.macro_layout_files = [os.path.abspath(name) for name in cell_files.split()]
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

# ------------------------------------------------------------------------------
# Cells without a layout
# ------------------------------------------------------------------------------

top = layout.top_cell()
allowed = re.compile('|'.join(empty_cells.split()))
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not allowed.fullmatch(cell.name):
            missing.append(cell.name)
        else:
            print(f"empty cell kept: {cell.name}")
if missing:
    print(f"ERROR: cells without a layout: {' '.join(sorted(missing))}")
    sys.exit(1)

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(top.called_cells())} cells")
