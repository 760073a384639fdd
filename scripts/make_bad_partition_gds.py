"""Copy of a partition GDS with one wire of its top cell moved, for the partition GDS check's bad run."""

import sys

import klayout.db as db

source, target, cell_name, layer, datatype, shift_um = sys.argv[1:7]
layout = db.Layout()
layout.read(source)
cell = layout.cell(cell_name)
shapes = cell.shapes(layout.layer(int(layer), int(datatype)))
shape = next(iter(shapes.each()), None)
if shape is None:
    sys.exit(f"make_bad_partition_gds: {cell_name} has no shape on {layer}/{datatype}")
before = str(shape.polygon)
shape.transform(db.Trans(0, False, round(float(shift_um) / layout.dbu), 0))
layout.write(target)
print(f"make_bad_partition_gds: {layer}/{datatype} shape {before} of {cell_name} moved by {shift_um} um in {target}")
