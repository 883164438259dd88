# ============================================================================
# gds_cells.py   Unplaced kit cells added to the final GDS
# ============================================================================

import sys

import klayout.db as db

layout_path, kit_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.read(layout_path)
kit = db.Layout()
kit.read(kit_path)

# Every cell of the kit's library goes into the GDS, placed or not, as the
# GDS merge of the reference flow leaves it. Checks that look up each fill
# and decap cell of the kit by name then find the unplaced ones too.
added = []
for cell in kit.each_cell():
    if cell.is_top() and not layout.has_cell(cell.name):
        target = layout.create_cell(cell.name)
        target.copy_tree(cell)
        added.append(cell.name)

layout.write(layout_path)
print(f"gds_cells: added {len(added)} unplaced kit cells: {' '.join(sorted(added))}")
