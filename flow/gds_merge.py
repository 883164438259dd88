# ============================================================================
# gds_merge.py   GDS of the block from its DEF and the cell layouts
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--kit-gds", required=True, help="cell library whose unplaced cells are added")
parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Routed design from the DEF
# ----------------------------------------------------------------------------

# The technology names its layer map relative to itself, and KLayout would
# look for it beside the DEF, so every path is made absolute here
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_path, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds_merge: the DEF holds no cell {args.top}")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ----------------------------------------------------------------------------

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in args.gds:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(layout.cell(args.top))

allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for index in merged_top.called_cells():
    cell = merged.cell(index)
    if cell.is_empty() and not (allow_empty and allow_empty.fullmatch(cell.name)):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# ----------------------------------------------------------------------------
# Unplaced kit cells
# ----------------------------------------------------------------------------

# Every cell of the kit's library goes into the GDS, placed or not, as the
# reference flow's merge leaves it. Checks that look up each fill and decap
# cell of the kit by name then find the unplaced ones too.
kit = db.Layout()
kit.read(args.kit_gds)
added = []
for cell in kit.each_cell():
    if cell.is_top() and not merged.has_cell(cell.name):
        target = merged.create_cell(cell.name)
        target.copy_tree(cell)
        added.append(cell.name)

merged.write(args.out)
print(f"gds_merge: {args.top} with {len(list(merged_top.each_inst()))} instances, "
      f"{len(added)} unplaced kit cells added")
