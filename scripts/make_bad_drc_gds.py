"""Small GDS with two Metal1 lines 0.10 um apart, below the kit's spacing of 0.18 um, for the DRC check's bad run."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(sys.argv[2])
metal1 = layout.layer(8, 0)
cell.shapes(metal1).insert(db.Box(0, 0, 300, 5000))
cell.shapes(metal1).insert(db.Box(400, 0, 700, 5000))
layout.write(sys.argv[1])
print(f"make_bad_drc_gds: {sys.argv[1]}, Metal1 lines 0.10 um apart in {sys.argv[2]}")
