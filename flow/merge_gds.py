# GDS merge

import os
import re
import sys

import pya

# Inputs, given with -rd on the command line
tech_file = globals()["tech"]
def_file = globals()["def_file"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = [os.path.abspath(path) for path in globals()["cells"].split()]
empty_pattern = globals().get("allow_empty", "")
output_file = globals()["output"]

# Read the routed DEF with the kit's layer map
# The LEF files are given with their full paths, because the reader counts
# relative ones from the DEF's folder and drops what it can't find.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
print(f"Reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    print(f"Error: expected one top cell, found {len(top_cells)}", file=sys.stderr)
    sys.exit(1)
top = top_cells[0]

# Fill the cells from the kit's and the blocks' GDS
# A block's GDS holds its own copies of the cells and vias, under names that
# fix their layout, so a later copy replaces an earlier one.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds_file in gds_files:
    print(f"Reading {gds_file}")
    layout.read(gds_file, gds_options)

# Check that every instantiated cell has a layout
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and cell.child_instances() == 0:
        if empty_pattern and re.fullmatch(empty_pattern, cell.name):
            print(f"Leaving {cell.name} empty")
            continue
        missing.append(cell.name)
if missing:
    print(f"Error: cells without a layout: {' '.join(sorted(missing))}", file=sys.stderr)
    sys.exit(1)

# Write the design's own cell tree
# The blocks' GDS may bring top cells of their own, which are left out.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
print(f"Writing {output_file} with top cell {top.name}")
layout.write(output_file, save)
