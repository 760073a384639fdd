"""Copy of a GDS with the content of the kit's SRAM cell taken out, for the grid check that sign-off also leaves to the kit."""

import sys

import klayout.db as db

source, target, cell_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"empty_kit_macro: {source} has no cell {cell_name}")
placed = cell.parent_cells()
cell.prune_subcells()
cell.clear_shapes()
layout.write(target)
print(f"empty_kit_macro: {cell_name} emptied in {target}, where {placed} cell places it")
