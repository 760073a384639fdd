"""Picture of the core_clk clock tree over the floorplan: clock_picture.py DEF PNG [WIDTH]"""

import math
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

CLOCK_PORT = "core_clk"

# Colours of the picture
WHITE, BLACK = 0xFFFFFF, 0x000000
CORE_FILL = 0xF0F0F0
CORE_FRAME = 0xA0A0A0
SRAM_FILL = 0xC9CED6
SRAM_FRAME = 0x6B7280
LEAF = 0x9DB4CC
TRUNK = 0xD62728
LEVELS = (0x7B2CBF, 0x1F5FD0, 0x0FA3A3, 0x2CA02C)
TAP = 0xFF8C00
BALANCE = 0xE0119D
SRAM_TREE = 0x8C510A

ITEM = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TREE_NET = re.compile(r"^clock_h((?:_\d+)*)_net$")


def fail(message):
    sys.exit(f"clock_picture: {message}")


# LEF: size of every macro, class of every macro, and the rectangles of the pins of blocks
def read_lef(path, macros):
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": (0.0, 0.0), "class": "", "pins": {}}
            macros[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "CLASS" and not macro["class"]:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], [])
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "RECT" and pin is not None and macro["class"] == "BLOCK":
            pin.append(tuple(float(word) for word in words[1:5]))


# A point of a macro in its own frame, placed at (x, y) lower left with a DEF orientation
def place_point(px, py, width, height, x, y, orient):
    tx, ty = {
        "N": (px, py), "S": (width - px, height - py),
        "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px),
        "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + tx, y + ty


def rotated(orient):
    return orient in ("W", "E", "FW", "FE")


# Routed segments of a net, from the text of its wiring: pairs of points in DEF units
def segments(text):
    result = []
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return result
    for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", text[match.start():]):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("+", ";"):
                break
            if token in ("RECT", "VIRTUAL"):
                index = tokens.index(")", index) + 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                last = points[-1] if points else (0, 0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = end + 1
                continue
            index += 1
        result.extend(zip(points, points[1:]))
    return result


# DEF: die, rows, the components and nets of the clock tree
def read_def(path, macros):
    design = {"units": 1000, "die": None, "rows": [], "cells": {}, "srams": {}, "leaves": {},
              "port": None, "nets": {}, "links": {}}
    section = None
    item = []
    blocks = {name for name, macro in macros.items() if macro["class"] == "BLOCK"}

    def component(text):
        match = ITEM.match(text)
        name, master = match.groups()
        place = PLACE.search(text)
        if not place:
            return
        where = (int(place.group(1)), int(place.group(2)), place.group(3))
        if master in blocks:
            design["srams"][name] = (master,) + where
        elif name.startswith(("clock_trunk_", "clock_h", "clock_balance_", "sram_clock_")):
            design["cells"][name] = (master,) + where
        elif name.startswith("clkbuf_") and "_clock_h_" in name:
            design["leaves"][name] = (master,) + where

    def net(text):
        name = ITEM.match(text).group(1)
        head = text.split("+", 1)[0]
        connections = CONNECTION.findall(head[head.index(name) + len(name):])
        if name.startswith("clknet_") and "_clock_h_" in name:
            design["links"][name] = connections
            return
        design["nets"][name] = (connections, segments(text))

    def wanted_net(line):
        name = line.split(None, 2)[1]
        return (name.startswith(("clock_trunk_", "clock_h", "clock_balance_", "sram_clock_"))
                or (name.startswith("clknet_") and "_clock_h_" in name)
                or f"( PIN {CLOCK_PORT} )" in line or name == CLOCK_PORT)

    with open(path) as lines:
        for line in lines:
            if section is None:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "UNITS":
                    design["units"] = int(words[3])
                elif key == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = values[0::2], values[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif key in ("COMPONENTS", "PINS", "NETS"):
                    section = key
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if item:
                item.append(line)
            elif line.lstrip().startswith("- "):
                if section == "COMPONENTS":
                    item = [line]
                elif section == "PINS":
                    item = [line] if line.split()[1] == CLOCK_PORT else []
                elif section == "NETS":
                    item = [line] if wanted_net(line) else []
            if item and line.rstrip().endswith(";"):
                text = " ".join(item)
                item = []
                if section == "COMPONENTS":
                    component(text)
                elif section == "PINS":
                    place = PLACE.search(text)
                    if place:
                        design["port"] = (int(place.group(1)), int(place.group(2)))
                else:
                    net(text)
    return design


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: clock_picture.py DEF PNG [WIDTH]")
    def_file, png_file = sys.argv[1:3]
    width_px = int(sys.argv[3]) if len(sys.argv) == 4 else 1200
    started = time.time()
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    macros = {}
    for variable in ("CELL_LEF", "SRAM_LEF"):
        lef = os.environ.get(variable)
        if not lef or not os.path.isfile(lef):
            fail(f"{variable} names no LEF file ({lef})")
        read_lef(lef, macros)

    design = read_def(def_file, macros)
    cells, nets, leaves = design["cells"], design["nets"], design["leaves"]
    units = float(design["units"])
    if design["die"] is None:
        fail(f"{def_file} has no DIEAREA")
    trunk = sorted((name for name in cells if re.fullmatch(r"clock_trunk_\d+", name)), key=lambda n: int(n[12:]))
    if not trunk or "clock_h" not in cells:
        fail(f"{def_file} has no clock_trunk_* or clock_h buffer: no {CLOCK_PORT} tree to draw")
    read_at = time.time()

    # H-tree buffers by depth: clock_h is level 1, its children level 2, and so on; the deepest
    # are the taps
    def depth(name):
        return name.count("_") - 1

    tree = {name: depth(name) for name in cells if TREE_NET.match(name + "_net")}
    levels = max(tree.values())
    taps = sorted(name for name, level in tree.items() if level == levels)
    balance = [name for name in cells if name.startswith("clock_balance_")]

    # Driver of every buffer of the tree, from the connections of the nets
    drivers = {}
    for connections in [entry[0] for entry in nets.values()] + list(design["links"].values()):
        driver = [inst for inst, pin in connections if pin == "X"]
        for inst, pin in connections:
            if pin == "A" and driver:
                drivers[inst] = driver[0]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    layer_names = []

    def layer(name):
        if name not in layer_names:
            layer_names.append(name)
        return layout.layer(layer_names.index(name) + 1, 0)

    def um(value):
        return value / units

    def box(name, x1, y1, x2, y2):
        top.shapes(layer(name)).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def square(name, x, y, size):
        box(name, x - size / 2, y - size / 2, x + size / 2, y + size / 2)

    def diamond(name, x, y, size):
        h = size / 2
        top.shapes(layer(name)).insert(db.DPolygon([db.DPoint(x - h, y), db.DPoint(x, y + h),
                                                    db.DPoint(x + h, y), db.DPoint(x, y - h)]))

    def circle(name, x, y, size):
        points = [db.DPoint(x + size / 2 * math.cos(a * math.pi / 8), y + size / 2 * math.sin(a * math.pi / 8))
                  for a in range(16)]
        top.shapes(layer(name)).insert(db.DPolygon(points))

    # Text in KLayout's stroke font, whose characters are about 0.9 of their height wide; a
    # label has a white box behind it, which hides the leaf buffers but no wire. Returns the
    # right end of the text.
    def text(name, string, x, y, height, background=False, anchor="left"):
        length = 0.92 * height * len(string)
        left = {"left": x, "centre": x - length / 2, "right": x - length}[anchor]
        label = db.DText(string, db.DTrans(db.DVector(left, y)), height, 2)
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(label)
        if background:
            pad = 0.25 * height
            box("label background", left - pad, y - 0.7 * height - pad, left + length + pad, y + 0.5 * height + pad)
        return left + length

    def wires(name, net, width):
        half = width / 2
        for (ax, ay), (bx, by) in nets[net][1]:
            box(name, um(min(ax, bx)) - half, um(min(ay, by)) - half, um(max(ax, bx)) + half, um(max(ay, by)) + half)

    def centre(name):
        master, x, y, orient = cells[name] if name in cells else leaves[name]
        w, h = macros.get(master, {"size": (0.0, 0.0)})["size"]
        if rotated(orient):
            w, h = h, w
        return um(x) + w / 2, um(y) + h / 2

    # Sizes in microns, from the width of a pixel
    x1, y1, x2, y2 = (um(value) for value in design["die"])
    px = (x2 - x1) / width_px * 1.03
    line = max(1.0, px)
    wire = 2.2 * px
    marker = 9 * px
    label_h = 12 * px
    text_h = 13 * px

    # Floorplan: die, standard-cell core, SRAMs named with the root of their subtree
    box("die", x1, y1, x2, y2)
    if design["rows"]:
        row_ys = sorted({y for _, y, _ in design["rows"]})
        row_h = min((b - a for a, b in zip(row_ys, row_ys[1:]) if b > a), default=0)
        box("core", um(min(x for x, _, _ in design["rows"])), um(row_ys[0]),
            um(max(x for _, _, x in design["rows"])), um(row_ys[-1] + row_h))
    roots = {}
    for name, (connections, _) in nets.items():
        match = re.fullmatch(r"(sram_clock_\d+)_macro_net", name)
        if match:
            for inst, pin in connections:
                if pin == "A_CLK":
                    roots[inst] = match.group(1)
    for name, (master, x, y, orient) in sorted(design["srams"].items()):
        w, h = macros[master]["size"]
        if rotated(orient):
            w, h = h, w
        box("sram", um(x), um(y), um(x) + w, um(y) + h)
        indices = re.findall(r"\[(\d+)\\?\]", name)
        caption = f"SRAM ch{indices[0]} bank{indices[1]}" if len(indices) >= 2 else "SRAM"
        middle = um(y) + h / 2
        text("sram text", caption, um(x) + w / 2, middle + 0.7 * label_h, label_h, anchor="centre")
        if name in roots:
            text("sram label", f"clock: {roots[name]}", um(x) + w / 2, middle - 0.7 * label_h, label_h,
                 anchor="centre")
        rects = macros[master]["pins"].get("A_CLK")
        if rects:
            pin_x, pin_y = (rects[0][0] + rects[0][2]) / 2, (rects[0][1] + rects[0][3]) / 2
            circle("sram pin", *place_point(pin_x, pin_y, w, h, um(x), um(y), orient), marker * 0.9)

    # Leaf buffers below the taps
    for name in leaves:
        square("leaf", *centre(name), 3.5 * px)

    # Wires: the SRAM subtrees, the trunk, the H-tree levels with the balance chains in front of
    # the taps
    for net_name, (connections, _) in nets.items():
        if net_name.startswith("sram_clock_"):
            wires("sram wire", net_name, line if "_leaf_" in net_name else wire)
        elif net_name.startswith("clock_balance_"):
            wires(f"level {levels} wire", net_name, wire)
        elif net_name.startswith("clock_trunk_") or ("PIN", CLOCK_PORT) in connections:
            wires("trunk wire", net_name, wire * 1.6)
        else:
            match = TREE_NET.match(net_name)
            if match and depth("clock_h" + match.group(1)) < levels:
                level = depth("clock_h" + match.group(1)) + 1
                wires(f"level {level} wire", net_name, wire * (1.5 - 0.1 * level))

    # Path from a tap's leaves to each SRAM root, as straight lines from driver to load
    for name in cells:
        if re.fullmatch(r"sram_clock_\d+", name):
            load = name
            for _ in range(50):
                source = drivers.get(load)
                if source not in cells and source not in leaves:
                    break
                top.shapes(layer("sram link")).insert(db.DPath([db.DPoint(*centre(source)),
                                                                db.DPoint(*centre(load))], line))
                if source in cells:
                    break
                load = source

    # Buffers
    for name in cells:
        x, y = centre(name)
        if name.startswith("clock_trunk_"):
            square("trunk", x, y, marker * 1.15)
        elif name.startswith("clock_balance_"):
            diamond("balance", x, y, marker)
        elif re.fullmatch(r"sram_clock_\d+", name):
            square("sram buffer", x, y, marker * 0.9)
        elif re.fullmatch(r"sram_clock_\d+_macro", name):
            square("sram buffer", x, y, marker * 0.7)
        elif name.startswith("sram_clock_"):
            square("sram buffer", x, y, marker * 0.35)
        elif name in tree and tree[name] < levels:
            square(f"level {tree[name] + 1}", x, y, marker)

    # Taps, labelled with their name suffix and a mark for each balance buffer in front of them
    in_front = {}
    for name in taps:
        x, y = centre(name)
        square("tap", x, y, marker * 1.3)
        count = 0
        source = drivers.get(name)
        while source in cells and source.startswith("clock_balance_") and count < 50:
            count += 1
            source = drivers.get(source)
        in_front[name[len("clock_h_"):]] = count
        suffix = name[len("clock_h_"):]
        length = 0.92 * label_h * len(suffix) + (count + 0.5) * marker
        if x + marker + length > x2:
            left = x - marker - length
        else:
            left = x + marker
        end = text("label", suffix, left, y, label_h, background=True)
        for index in range(count):
            mark_x = end + marker * (1.0 + index)
            square("label background", mark_x, y, marker * 1.1)
            diamond("balance mark", mark_x, y, marker * 0.9)

    # Port
    if design["port"]:
        port_x, port_y = um(design["port"][0]), um(design["port"][1])
        diamond("port", port_x, port_y, marker * 1.6)
        text("label", CLOCK_PORT, port_x + marker * 1.2, y1 - 0.9 * label_h, label_h)

    # Title above the die, legend below it
    text("title", f"{CLOCK_PORT} clock tree of {os.path.basename(def_file)}, routed", x1, y2 + 2.0 * text_h,
         text_h * 1.2)
    entries = [
        ("trunk", "square", f"trunk: {CLOCK_PORT} pin (diamond), clock_trunk_0..{len(trunk) - 1}"),
    ] + [
        (f"level {level}", "square", f"H-tree level {level}: clock_h" + "_N" * (level - 1))
        for level in range(1, levels + 1)
    ] + [
        ("tap", "square", f"tap: clock_h{'_N' * levels} ({len(taps)}), named by suffix"),
        ("balance mark", "diamond", f"balance buffers clock_balance_* ({len(balance)}), marked by tap"),
        ("sram buffer", "square", "SRAM subtree: sram_clock_N, _macro, leaves"),
        ("sram pin", "circle", "SRAM A_CLK pin"),
        ("sram link", "line", "tap to SRAM root over leaves: straight lines"),
        ("leaf", "dot", f"leaf buffer below the taps, clkbuf_* ({len(leaves)})"),
        ("sram", "box", "SRAM macro; light grey: standard-cell core"),
    ]
    per_column = -(-len(entries) // 2)
    row = 1.9 * text_h
    legend_top = y1 - 3.0 * text_h
    column = (x2 - x1) / 2
    for index, (name, shape, caption) in enumerate(entries):
        col, line_no = divmod(index, per_column)
        lx = x1 + col * column + marker
        ly = legend_top - line_no * row
        if shape == "square":
            if name == "trunk" or name.startswith("level"):
                wire_layer = "trunk wire" if name == "trunk" else f"{name} wire"
                box(wire_layer, lx, ly - wire / 2, lx + marker * 2.4, ly + wire / 2)
            square(name, lx, ly, marker * 1.1)
        elif shape == "diamond":
            diamond(name, lx, ly, marker * 1.2)
        elif shape == "circle":
            circle(name, lx, ly, marker)
        elif shape == "line":
            top.shapes(layer(name)).insert(db.DPath([db.DPoint(lx - marker * 0.6, ly - marker * 0.5),
                                                     db.DPoint(lx + marker * 2.2, ly + marker * 0.5)], line))
        elif shape == "dot":
            square(name, lx, ly, 3.5 * px)
        elif shape == "box":
            box(name, lx - marker * 0.6, ly - marker * 0.6, lx + marker * 2.2, ly + marker * 0.6)
        text("legend", caption, lx + marker * 3, ly, label_h)
    note = "Wires are the routed segments of the DEF on all layers, drawn wider than they are."
    text("legend", note, x1 + marker * 0.4, legend_top - per_column * row, label_h)
    bottom = legend_top - (per_column + 0.7) * row

    # Styles (fill, frame, frame width), from the bottom layer up
    styles = {
        "core": (CORE_FILL, CORE_FRAME, 1),
        "die": (None, BLACK, 1),
        "leaf": (LEAF, None, 0),
        "label background": (WHITE, None, 0),
        "sram link": (SRAM_TREE, None, 0),
        "sram": (SRAM_FILL, SRAM_FRAME, 1),
        "sram text": (None, SRAM_FRAME, 0),
        "sram wire": (SRAM_TREE, None, 0),
    }
    for level in range(levels, 0, -1):
        styles[f"level {level} wire"] = (LEVELS[min(level, len(LEVELS)) - 1], None, 0)
    styles["trunk wire"] = (TRUNK, None, 0)
    styles["sram pin"] = (SRAM_TREE, BLACK, 1)
    styles["sram buffer"] = (SRAM_TREE, BLACK, 1)
    styles["balance"] = (BALANCE, BLACK, 1)
    for level in range(levels, 0, -1):
        styles[f"level {level}"] = (LEVELS[min(level, len(LEVELS)) - 1], BLACK, 1)
    styles["port"] = (TRUNK, BLACK, 1)
    styles["trunk"] = (TRUNK, BLACK, 1)
    styles["tap"] = (TAP, BLACK, 1)
    styles["balance mark"] = (BALANCE, BLACK, 1)
    styles["label"] = (None, BLACK, 0)
    styles["sram label"] = (None, SRAM_TREE, 0)
    styles["title"] = (None, BLACK, 0)
    styles["legend"] = (None, BLACK, 0)
    missing = [name for name in layer_names if name not in styles]
    if missing:
        fail("no style for " + ", ".join(missing))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.clear_layers()
    # KLayout paints the last layer of its list on top
    for name, (fill, frame, frame_width) in styles.items():
        if name not in layer_names:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layer_names.index(name) + 1}/0@1"
        node.name = name
        node.dither_pattern = 1 if fill is None else 0
        node.fill_color = WHITE if fill is None else fill
        node.frame_color = fill if frame is None else frame
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = 1.5 * marker
    target = db.DBox(x1 - margin, bottom, x2 + margin, y2 + 3.2 * text_h)
    height_px = int(round(width_px * target.height() / target.width()))
    view.save_image_with_options(png_file, width_px, height_px, 1, 1, 0, target, False)
    print(f"clock_picture: {png_file} {width_px}x{height_px} px: {len(trunk)} trunk buffers, "
          f"{len(tree) - len(taps)} branch buffers in {levels} levels, {len(taps)} taps, {len(balance)} balance buffers, "
          f"{len(design['srams'])} SRAMs, {len(leaves)} leaf buffers; "
          f"DEF read in {read_at - started:.1f} s, {time.time() - started:.1f} s in all")
    print("clock_picture: balance buffers in front of each tap: "
          + " ".join(f"{suffix}:{count}" for suffix, count in in_front.items()))


if __name__ == "__main__":
    main()
