# ==========================================================================
# gds.py
# Streams the final DEF and merges the cells' GDS
# ==========================================================================
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that have no GDS, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology file names its LEF relative to the DEF's folder, so every
# LEF is given here by its full path; a missing one would drop the vias
# with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cells drawn from LEF are emptied and filled again from the GDS, except the
# vias that the DEF reader makes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# Checks
allowed = re.compile(args.allow_empty) if args.allow_empty else None
faults = 0
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no GDS and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no GDS")
            faults += 1
    if cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"gds: {faults} faults, nothing written")

merged.write(args.out)
print(f"gds: wrote {args.out} with {merged.cells()} cells")
