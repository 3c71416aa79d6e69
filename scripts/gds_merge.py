#!/usr/bin/env python3
# ============================================================================
# gds_merge.py: stream a DEF to GDS with the cells' layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="cell libraries")
parser.add_argument("--empty", default="", help="cells left empty, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ---------------------------------------------------------------------------
# DEF, with every LEF named in full
# ---------------------------------------------------------------------------

# The technology's own LEF list counts from the DEF's folder, so it is
# replaced: a LEF that is not found costs the vias with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

# ---------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ---------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

for gds in args.gds:
    layout.read(gds)

# ---------------------------------------------------------------------------
# Design tree alone, checked for empty cells
# ---------------------------------------------------------------------------

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.empty) if args.empty else None
errors = 0
for cell in result.each_cell():
    if cell.name == args.top:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} left empty, as a black box")
        else:
            print(f"gds_merge: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"gds_merge: {cell.name} is not placed in {args.top}")
        errors += 1

if errors:
    sys.exit(f"gds_merge: {errors} errors, no GDS written")

result.write(args.out)
print(f"gds_merge: wrote {args.out} with {result.cells()} cells")
