# ============================================================================
# gds_view.py   Hand-off GDS holding only the block's cell tree
# ============================================================================

import sys

import klayout.db as db

source_path, top_name, out_path = sys.argv[1:4]

# The sign-off GDS also carries every unused cell of the kit's library,
# which the chip's GDS must not receive as extra top cells
source = db.Layout()
source.read(source_path)
top = source.cell(top_name)
if top is None:
    sys.exit(f"gds_view: {source_path} holds no cell {top_name}")

view = db.Layout()
view.dbu = source.dbu
view.create_cell(top_name).copy_tree(top)
view.write(out_path)
print(f"gds_view: {top_name} with {len(list(view.each_cell()))} cells, "
      f"{len(source.top_cells()) - 1} unused top cells left out")
