"""GDS of the routed design: DEF wiring with the cells' own layouts, run by KLayout's Python."""

import os
import sys

import klayout.db as db

# Metal layers of the kit, as drawing and pin datatypes
METALS = (8, 10, 30, 50, 67, 126, 134)
DRAWING = 0
PIN = 2


def main():
    def_file, gds_file = sys.argv[1:3]
    design = os.environ["DESIGN"]

    # Cell layouts, and those of hardened blocks where a level names them in MERGE_MACRO_GDS
    # with their LEF views in MERGE_MACRO_LEF (both lists separated by spaces)
    macro_gds = os.environ.get("MERGE_MACRO_GDS", "").split()
    macro_lef = os.environ.get("MERGE_MACRO_LEF", "").split()
    libraries = []
    for path in (os.environ["CELL_GDS"], os.environ["SRAM_GDS"], *macro_gds):
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # DEF with its LEF views, by absolute paths so that every via resolves
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.environ["LAYER_MAP"]
    lefdef.lef_files = [os.path.abspath(os.environ[name]) for name in ("TECH_LEF", "CELL_LEF", "SRAM_LEF")] + [
        os.path.abspath(path) for path in macro_lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_file, options)

    top = layout.cell(design)
    if top is None:
        sys.exit(f"merge_gds: {def_file} has no cell {design}")

    # Every placed cell must come with its drawn layout
    drawn = set()
    for library in libraries:
        drawn.update(cell.name for cell in library.each_cell())
    missing = set()
    for index in top.each_child_cell():
        name = layout.cell(index).name
        if name not in drawn and not name.startswith("VIA"):
            missing.add(name)
    if missing:
        sys.exit("merge_gds: no layout for " + " ".join(sorted(missing)))

    # Pins also on the drawing datatype, so that wires of the next level reach metal
    copied = 0
    for number in METALS:
        pins = layout.find_layer(number, PIN)
        if pins is None:
            continue
        metal = layout.layer(number, DRAWING)
        shapes = db.Region(top.begin_shapes_rec(pins)) - db.Region(top.begin_shapes_rec(metal))
        if not shapes.is_empty():
            top.shapes(metal).insert(shapes)
            copied += shapes.count()

    layout.write(gds_file)
    print(f"merge_gds: {gds_file}, {top.child_instances()} instances, {copied} pin shapes added to drawing")


if __name__ == "__main__":
    main()
