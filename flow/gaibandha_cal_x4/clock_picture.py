"""Picture of the top level's core_clk tree over its floorplan: clock_picture.py DEF PARTITION_DEF PNG [WIDTH]"""

import collections
import math
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

CLOCK_PORT = "core_clk"
PARTITION_PORT = "clk"
PARTITION_MASTER = "cal_channel"

# Colours of the picture, sixteen in all
WHITE, BLACK = 0xFFFFFF, 0x000000
CORE_FILL = 0xF0F0F0
CORE_FRAME = 0xA0A0A0
SRAM_FILL = 0xC9CED6
SRAM_FRAME = 0x6B7280
LEAF = 0x9DB4CC
TRUNK = 0xD62728
BRANCH = 0xB8860B
LEVELS = (0x7B2CBF, 0x1F5FD0, 0x0FA3A3, 0x2CA02C)
TAP = 0xFF8C00
BALANCE = 0xE0119D
SRAM_TREE = 0x8C510A

ITEM = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TREE_NET = re.compile(r"^clock_h((?:_\d+)*)_net$")
DESIGNED = ("clock_", "sram_clock_")
MARKER_LAYERS = ("trunk", "branch", "balance", "level 1", "level 2", "level 3", "level 4", "level 5", "tap",
                 "sram buffer", "sram pin", "partition pin", "gate", "port")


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


# DEF: die, rows, the components that the filter keeps, the position of one port, the
# connections of every net and the wiring of the nets that the filter names
def read_def(path, port, keep_component, keep_wiring):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "port": None, "nets": {}}
    section = None
    item = []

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
                name = line.split()[1]
                if section == "COMPONENTS":
                    item = [line] if keep_component(name) else []
                elif section == "PINS":
                    item = [line] if name == port else []
                else:
                    item = [line]
            if item and line.rstrip().endswith(";"):
                text = " ".join(item)
                item = []
                if section == "COMPONENTS":
                    name, master = ITEM.match(text).groups()
                    place = PLACE.search(text)
                    if place:
                        design["components"][name] = (master, int(place.group(1)), int(place.group(2)),
                                                      place.group(3))
                elif section == "PINS":
                    place = PLACE.search(text)
                    if place:
                        design["port"] = (int(place.group(1)), int(place.group(2)))
                else:
                    name = ITEM.match(text).group(1)
                    head = text.split("+", 1)[0]
                    connections = CONNECTION.findall(head[head.index(name) + len(name):])
                    design["nets"][name] = (connections, segments(text) if keep_wiring(name) else [])
    return design


# The clock network from a port: every buffer (A to X) and clock gate (CLK to GCLK) that it
# passes, with its driver and its stage count, and every other pin that it reaches
def trace(design, macros, port):
    pins = collections.defaultdict(dict)
    for net, (connections, _) in design["nets"].items():
        for inst, pin in connections:
            pins[inst][pin] = net
    start = pins["PIN"].get(port)
    if start is None:
        fail(f"no net on port {port}")
    drivers, stages, sinks = {}, {}, []
    queue = collections.deque([(start, "PIN", 0)])
    seen = {start}
    while queue:
        net, driver, depth = queue.popleft()
        for inst, pin in design["nets"][net][0]:
            if inst in ("PIN", driver):
                continue
            master = design["components"][inst][0]
            names = macros.get(master, {"pins": {}})["pins"]
            output = {"A": "X", "CLK": "GCLK"}.get(pin)
            if output in names and output in pins[inst]:
                drivers[inst] = driver
                stages[inst] = depth + 1
                following = pins[inst][output]
                if following not in seen:
                    seen.add(following)
                    queue.append((following, inst, depth + 1))
            else:
                drivers[inst] = driver
                sinks.append((inst, pin, master, depth))
    return drivers, stages, sinks


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: clock_picture.py DEF PARTITION_DEF PNG [WIDTH]")
    def_file, partition_file, png_file = sys.argv[1:4]
    width_px = int(sys.argv[4]) if len(sys.argv) == 5 else 1200
    started = time.time()
    for path in (def_file, partition_file):
        if not os.path.isfile(path):
            fail(f"no DEF {path}")
    macros = {}
    for variable in ("CELL_LEF", "SRAM_LEF", "CHANNEL_LEF"):
        lef = os.environ.get(variable)
        if not lef or not os.path.isfile(lef):
            fail(f"{variable} names no LEF file ({lef})")
        read_lef(lef, macros)
    if macros.get(PARTITION_MASTER, {}).get("class") != "BLOCK":
        fail(f"CHANNEL_LEF has no block {PARTITION_MASTER}")

    design = read_def(def_file, CLOCK_PORT, lambda name: True,
                      lambda name: name == CLOCK_PORT or name.startswith(DESIGNED))
    partition = read_def(partition_file, PARTITION_PORT, lambda name: name.startswith("clock_"),
                         lambda name: name == PARTITION_PORT or name.startswith("clock_"))
    components, nets = design["components"], design["nets"]
    if design["die"] is None or partition["die"] is None:
        fail("a DEF has no DIEAREA")
    read_at = time.time()

    # Clock network as built, and its parts by name
    drivers, stages, sinks = trace(design, macros, CLOCK_PORT)
    unreached = sorted(name for name in components if name.startswith(DESIGNED) and name not in stages)
    if unreached:
        fail(f"{len(unreached)} designed clock buffers not on {CLOCK_PORT}'s tree, first {unreached[0]}")
    trunk = sorted((name for name in stages if re.fullmatch(r"clock_trunk_\d+", name)), key=lambda n: int(n[12:]))
    delays = [name for name in stages if name.startswith("clock_level_delay_")]
    branch_trunk = [name for name in stages if re.fullmatch(r"clock_partition_trunk_\d+", name)]
    splits = [name for name in stages if name.startswith("clock_partition_split_")]
    balance = [name for name in stages if name.startswith("clock_balance_")]
    sram_cells = [name for name in stages if name.startswith("sram_clock_")]
    gates = [name for name in stages if "GCLK" in macros[components[name][0]]["pins"]]
    if not trunk or "clock_h" not in stages or not splits:
        fail(f"{def_file} has no clock_trunk_*, clock_h or clock_partition_split_* on {CLOCK_PORT}")

    # H-tree buffers by depth: clock_h is level 1, its children level 2, and so on; the deepest
    # are the taps, whose depth is the number of levels above them
    def depth(name):
        return name.count("_") - 1

    tree = {name: depth(name) for name in stages if TREE_NET.match(name + "_net")}
    levels = max(tree.values())
    taps = sorted(name for name, level in tree.items() if level == levels)
    leaves = [name for name in stages if not name.startswith(DESIGNED) and name not in gates]

    partition_pins = [(inst, stage) for inst, pin, master, stage in sinks if master == PARTITION_MASTER]
    sram_pins = [(inst, stage) for inst, pin, master, stage in sinks if pin == "A_CLK"]
    flops = [stage for inst, pin, master, stage in sinks if pin == "CLK" and "Q" in macros[master]["pins"]]
    diodes = [inst for inst, pin, master, stage in sinks if master == "sg13g2_antennanp"]
    others = [f"{inst}/{pin}" for inst, pin, master, stage in sinks
              if master != PARTITION_MASTER and pin != "A_CLK" and master != "sg13g2_antennanp"
              and not (pin == "CLK" and "Q" in macros[master]["pins"])]
    if others:
        fail(f"{CLOCK_PORT} reaches {len(others)} pins that are no clock pin, first {others[0]}")
    if not partition_pins or not sram_pins or not flops:
        fail(f"{CLOCK_PORT} reaches {len(partition_pins)} partitions, {len(sram_pins)} SRAMs, {len(flops)} flops")

    # Drawing in microns of the die. Each item is drawn into every panel whose window holds it:
    # shapes are cut at the window's edge, markers and labels need their anchor inside. Sizes of
    # markers, wires and text are in pixels.
    units = float(design["units"])
    items = []

    def um(value):
        return value / units

    def box(name, x1, y1, x2, y2, where="all"):
        items.append((name, "box", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), where))

    def wire(name, a, b, width):
        items.append((name, "wire", (a, b, width), "all"))

    def link(name, a, b, width):
        items.append((name, "link", (a, b, width), "all"))

    def mark(name, shape, x, y, size, where="all"):
        items.append((name, shape, (x, y, size), where))

    def label(name, string, x, y, height, where="all", background=False, anchor="left", offset=(0.0, 0.0)):
        items.append((name, "text", (string, x, y, height, background, anchor, offset), where))

    def size(master, orient):
        w, h = macros.get(master, {"size": (0.0, 0.0)})["size"]
        return (h, w) if rotated(orient) else (w, h)

    def centre(name):
        master, x, y, orient = components[name]
        w, h = size(master, orient)
        return um(x) + w / 2, um(y) + h / 2

    def routed(name, net, width):
        for (ax, ay), (bx, by) in nets[net][1]:
            wire(name, (um(ax), um(ay)), (um(bx), um(by)), width)

    marker = 9.0
    label_h = 12.0
    text_h = 13.0
    line = 1.0
    wide = 2.2

    # Floorplan: die, rows of the top's own cells, partitions, SRAMs named with the root of
    # their subtree
    x1, y1, x2, y2 = (um(value) for value in design["die"])
    box("die", x1, y1, x2, y2)
    rows = db.Region()
    row_h = 0
    if design["rows"]:
        row_ys = sorted({y for _, y, _ in design["rows"]})
        row_h = min((b - a for a, b in zip(row_ys, row_ys[1:]) if b > a), default=0)
    for x, y, end in design["rows"]:
        rows.insert(db.Box(x, y, end, y + row_h))
    cores = [polygon.to_dtype(1.0 / units) for polygon in rows.merged().each()]
    items.extend(("core", "polygon", polygon, "all") for polygon in cores)

    partition_places = {}
    partition_top = y1
    for inst, _ in partition_pins:
        master, x, y, orient = components[inst]
        w, h = size(master, orient)
        partition_places[inst] = (um(x), um(y), orient)
        partition_top = max(partition_top, um(y) + h)
        box("partition", um(x), um(y), um(x) + w, um(y) + h)
        index = re.findall(r"\[(\d+)\\?\]", inst)
        caption = f"ch{index[0]}" if index else "partition"
        label("partition text", caption, um(x) + w / 2, um(y) + h * 0.93, label_h, "overview", anchor="centre")

    roots = {}
    for name, (connections, _) in nets.items():
        match = re.fullmatch(r"(sram_clock_\d+)_macro_net", name)
        if match:
            for inst, pin in connections:
                if pin == "A_CLK":
                    roots[inst] = match.group(1)
    for name, _ in sorted(sram_pins):
        master, x, y, orient = components[name]
        w, h = size(master, orient)
        box("sram", um(x), um(y), um(x) + w, um(y) + h)
        indices = re.findall(r"\[(\d+)\\?\]", name)
        caption = f"SRAM ch{indices[0]} bank{indices[1]}" if len(indices) >= 2 else "SRAM"
        middle = um(y) + h / 2
        label("sram text", caption, um(x) + w / 2, middle, label_h, "detail", anchor="centre",
              offset=(0, 0.7 * label_h))
        if name in roots:
            label("sram label", f"clock: {roots[name]}", um(x) + w / 2, middle, label_h, "detail",
                  anchor="centre", offset=(0, -0.7 * label_h))
        rects = macros[master]["pins"].get("A_CLK")
        if rects:
            pin_x, pin_y = (rects[0][0] + rects[0][2]) / 2, (rects[0][1] + rects[0][3]) / 2
            mark("sram pin", "circle", *place_point(pin_x, pin_y, *macros[master]["size"], um(x), um(y), orient),
                 marker * 0.9)

    # The partition's own tree in each partition: its routed clk, H-tree and balance nets, and
    # its designed buffers
    partition_units = float(partition["units"])
    partition_w, partition_h = macros[PARTITION_MASTER]["size"]
    partition_tree = {name: depth(name) for name in partition["components"] if TREE_NET.match(name + "_net")}
    partition_levels = max(partition_tree.values(), default=0)
    partition_taps = [name for name, level in partition_tree.items() if level == partition_levels]
    partition_balance = [name for name in partition["components"] if name.startswith("clock_balance_")]
    if not partition_taps:
        fail(f"{partition_file} has no clock_h buffer")

    def inside(x, y, place):
        return place_point(x / partition_units, y / partition_units, partition_w, partition_h, *place)

    for place in partition_places.values():
        for name, (_, segs) in partition["nets"].items():
            if name == PARTITION_PORT or TREE_NET.match(name) or name.startswith("clock_balance_"):
                for a, b in segs:
                    wire("partition tree", inside(*a, place), inside(*b, place), line)
        for name, (master, x, y, orient) in partition["components"].items():
            if name in partition_tree or name in partition_balance:
                w, h = size(master, orient)
                cx, cy = inside(x + w / 2 * partition_units, y + h / 2 * partition_units, place)
                mark("partition tree", "square", cx, cy, marker * (0.7 if name in partition_taps else 0.4))

    # Leaf buffers and clock gates below the taps
    for name in leaves:
        mark("leaf", "square", *centre(name), 3.5)
    for name in gates:
        mark("gate", "triangle", *centre(name), marker * 0.6)

    # Wires: the SRAM subtrees, the branch to the partitions, the trunk, the H-tree levels with
    # the balance chains in front of the taps
    for net_name, (connections, _) in nets.items():
        if net_name.startswith("sram_clock_"):
            routed("sram wire", net_name, line if "_leaf_" in net_name else wide)
        elif net_name.startswith("clock_partition_"):
            routed("branch wire", net_name, wide * 1.6)
        elif net_name.startswith("clock_balance_"):
            routed(f"level {levels} wire", net_name, wide)
        elif net_name.startswith(("clock_trunk_", "clock_level_delay_")) or ("PIN", CLOCK_PORT) in connections:
            routed("trunk wire", net_name, wide * 1.6)
        else:
            match = TREE_NET.match(net_name)
            if match and depth("clock_h" + match.group(1)) < levels:
                level = depth("clock_h" + match.group(1)) + 1
                routed(f"level {level} wire", net_name, wide * (1.5 - 0.1 * level))

    # Path from a tap to each SRAM root over the leaves, as straight lines from driver to load
    for name in sram_cells:
        if not re.fullmatch(r"sram_clock_\d+", name):
            continue
        load = name
        for _ in range(50):
            source = drivers.get(load)
            if source not in stages:
                break
            link("sram link", centre(source), centre(load), line)
            if source.startswith(DESIGNED):
                break
            load = source

    # Buffers
    for name in stages:
        x, y = centre(name)
        if name in trunk:
            mark("trunk", "square", x, y, marker * 1.15)
        elif name in branch_trunk or name in splits:
            mark("branch", "square", x, y, marker * (1.15 if name in branch_trunk else 1.3))
        elif name in delays or name in balance:
            mark("balance", "diamond", x, y, marker)
        elif re.fullmatch(r"sram_clock_\d+", name):
            mark("sram buffer", "square", x, y, marker * 0.9)
        elif re.fullmatch(r"sram_clock_\d+_macro", name):
            mark("sram buffer", "square", x, y, marker * 0.7)
        elif name.startswith("sram_clock_"):
            mark("sram buffer", "square", x, y, marker * 0.35)
        elif name in tree and tree[name] < levels:
            mark(f"level {tree[name] + 1}", "square", x, y, marker)

    # Partition clock pins
    for inst, _ in partition_pins:
        master, x, y, orient = components[inst]
        rects = macros[master]["pins"].get(PARTITION_PORT)
        if not rects:
            fail(f"{PARTITION_MASTER} has no pin {PARTITION_PORT} in CHANNEL_LEF")
        pin_x, pin_y = (rects[0][0] + rects[0][2]) / 2, (rects[0][1] + rects[0][3]) / 2
        cx, cy = place_point(pin_x, pin_y, *macros[master]["size"], um(x), um(y), orient)
        mark("partition pin", "circle", cx, cy, marker * 1.2)
        label("label", PARTITION_PORT, cx, cy, label_h, "overview", offset=(marker * 0.6, 1.1 * label_h))

    # Taps, labelled with their name suffix and a mark for each balance buffer in front of them
    in_front = {}
    for name in taps:
        x, y = centre(name)
        mark("tap", "square", x, y, marker * 1.3)
        count = 0
        source = drivers.get(name)
        while source in balance and count < 50:
            count += 1
            source = drivers.get(source)
        suffix = name[len("clock_h_"):]
        in_front[suffix] = count
        items.append(("label", "tap", (x, y, suffix, count), "detail"))

    # Port
    if design["port"]:
        port_x, port_y = um(design["port"][0]), um(design["port"][1])
        mark("port", "diamond", port_x, port_y, marker * 1.6)
        label("label", CLOCK_PORT, port_x, y1, label_h, offset=(marker * 1.2, -0.9 * label_h))

    # Picture, in pixels
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_tree")
    layer_names = []

    def layer(name):
        if name not in layer_names:
            layer_names.append(name)
        return layout.layer(layer_names.index(name) + 1, 0)

    def cut(name, polygon, clip):
        region = db.Region(polygon.to_itype(layout.dbu)) & clip
        top.shapes(layer(name)).insert(region)

    def rectangle(name, x1, y1, x2, y2):
        top.shapes(layer(name)).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def shape(name, kind, x, y, size):
        h = size / 2
        if kind == "square":
            rectangle(name, x - h, y - h, x + h, y + h)
            return
        points = {
            "diamond": [(x - h, y), (x, y + h), (x + h, y), (x, y - h)],
            "triangle": [(x - h, y - h), (x + h, y - h), (x, y + h)],
            "circle": [(x + h * math.cos(a * math.pi / 8), y + h * math.sin(a * math.pi / 8)) for a in range(16)],
        }[kind]
        top.shapes(layer(name)).insert(db.DPolygon([db.DPoint(*point) for point in points]))

    # Text in KLayout's stroke font, whose characters are about 0.9 of their height wide; a
    # label has a white box behind it, which hides the leaf buffers but no wire. Returns the
    # right end of the text.
    def text(name, string, x, y, height, background=False, anchor="left"):
        length = 0.92 * height * len(string)
        left = {"left": x, "centre": x - length / 2, "right": x - length}[anchor]
        caption = db.DText(string, db.DTrans(db.DVector(left, y)), height, 2)
        caption.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(caption)
        if background:
            pad = 0.25 * height
            rectangle("label background", left - pad, y - 0.7 * height - pad, left + length + pad,
                      y + 0.5 * height + pad)
        return left + length

    # A panel shows the items of one kind in a window of the die at a scale, with its lower
    # left corner at a point of the picture. Markers are drawn smaller where the scale is small.
    def panel(kind, window, scale, left, bottom, shrink=1.0):
        def at(x, y):
            return left + (x - window.left) * scale, bottom + (y - window.bottom) * scale

        frame = db.DBox(left, bottom, left + window.width() * scale, bottom + window.height() * scale)
        clip = db.Region(frame.to_itype(layout.dbu))
        to_picture = db.DCplxTrans(scale, 0, False, left - window.left * scale, bottom - window.bottom * scale)
        tap_labels = []
        for name, form, data, where in items:
            if where not in ("all", kind):
                continue
            if form == "box":
                cut(name, db.DPolygon(db.DBox(*at(*data[:2]), *at(*data[2:]))), clip)
            elif form == "polygon":
                cut(name, data.transformed(to_picture), clip)
            elif form in ("wire", "link"):
                (ax, ay), (bx, by), width = data
                (ax, ay), (bx, by) = at(ax, ay), at(bx, by)
                half = max(line, width * shrink) / 2
                if form == "wire":
                    outline = db.DPolygon(db.DBox(min(ax, bx) - half, min(ay, by) - half,
                                                  max(ax, bx) + half, max(ay, by) + half))
                else:
                    outline = db.DPath([db.DPoint(ax, ay), db.DPoint(bx, by)], 2 * half).polygon()
                cut(name, outline, clip)
            elif form == "text":
                string, x, y, height, background, anchor, (dx, dy) = data
                if window.contains(db.DPoint(x, y)):
                    px, py = at(x, y)
                    text(name, string, px + dx, py + dy, height, background, anchor)
            elif form == "tap":
                if window.contains(db.DPoint(data[0], data[1])):
                    tap_labels.append(data)
            elif window.contains(db.DPoint(data[0], data[1])):
                shape(name, form, *at(data[0], data[1]), data[2] * shrink)

        # Each tap label goes to the side of its tap where it covers the least of the wires and
        # markers drawn so far, and of the labels before it
        if tap_labels:
            occupied = db.Region()
            for name in layer_names:
                if name.endswith((" wire", " link")) or name in MARKER_LAYERS:
                    occupied += db.Region(top.begin_shapes_rec(layer(name)))
            occupied = occupied.merged() & clip
        for x, y, suffix, count in tap_labels:
            px, py = at(x, y)
            length = 0.92 * label_h * len(suffix) + (count + 0.5) * marker
            best = None
            for dx, dy in ((0.5, 1.1), (-0.5, 1.1), (0.5, -1.1), (-0.5, -1.1), (1.0, 0.0), (-1.0, 0.0)):
                start = px + dx * marker if dx > 0 else px + dx * marker - length
                ly = py + dy * label_h
                area = db.DBox(start, ly - 0.6 * label_h, start + length, ly + 0.6 * label_h)
                if not frame.contains(area.p1) or not frame.contains(area.p2):
                    continue
                cover = (occupied & db.Region(area.to_itype(layout.dbu))).area()
                if best is None or cover < best[0]:
                    best = (cover, start, ly, area)
            if best is None:
                best = (0, px + 0.5 * marker, py + 1.1 * label_h, None)
            _, start, ly, area = best
            if area is not None:
                occupied += db.Region(area.to_itype(layout.dbu))
            end = text("label", suffix, start, ly, label_h, background=True)
            for index in range(count):
                mark_x = end + marker * (1.0 + index)
                rectangle("label background", mark_x - marker * 0.55, ly - marker * 0.55,
                          mark_x + marker * 0.55, ly + marker * 0.55)
                shape("balance mark", "diamond", mark_x, ly, marker * 0.9)
        rectangle("panel", frame.left, frame.bottom, frame.right, frame.top)
        return frame

    # Layout of the picture: the title, the band above the partitions in two halves, then the
    # whole die beside the legend
    margin = 1.5 * marker
    usable = width_px - 2 * margin
    middle_x = (x1 + x2) / 2
    # The band's panels reach 12 um below the partitions' top edge, so that their frames show
    band = db.DBox(x1, partition_top - 12.0, middle_x, y2)
    band_scale = usable / band.width()
    cursor = 0.0
    title = f"{CLOCK_PORT} clock tree of {os.path.basename(def_file)}, routed; partition tree of " \
            f"{os.path.basename(partition_file)}"
    text("title", title, margin, cursor - text_h, text_h * 1.1)
    cursor -= 2.6 * text_h
    for start, end, side in ((x1, middle_x, "left"), (middle_x, x2, "right")):
        window = db.DBox(start, band.bottom, end, band.top)
        text("legend", f"Band above the partitions, {side} half: x {start:.0f} to {end:.0f} um, "
             f"y {band.bottom:.0f} to {band.top:.0f} um", margin, cursor, label_h)
        cursor -= 1.0 * label_h + window.height() * band_scale
        panel("detail", window, band_scale, margin, cursor)
        cursor -= 2.2 * label_h
    overview_width = 0.48 * usable
    overview_scale = overview_width / (x2 - x1)
    text("legend", f"Whole die, {x2 - x1:.0f} x {y2 - y1:.0f} um", margin, cursor, label_h)
    cursor -= 1.0 * label_h + (y2 - y1) * overview_scale
    panel("overview", db.DBox(x1, y1, x2, y2), overview_scale, margin, cursor, shrink=0.6)
    overview_bottom = cursor - 2.0 * label_h

    entries = [
        ("trunk", "square", f"trunk: {CLOCK_PORT} pin (diamond), clock_trunk_0..{len(trunk) - 1}"),
        ("balance", "diamond", f"delay buffers in front of the trunk ({len(delays)})"),
        ("branch", "square", f"branch: clock_partition_trunk_*, splits ({len(splits)})"),
        ("partition pin", "circle", f"partition {PARTITION_PORT} pin ({len(partition_pins)})"),
    ] + [
        (f"level {level}", "square", f"H-tree level {level}: clock_h" + "_N" * (level - 1))
        for level in range(1, levels + 1)
    ] + [
        ("tap", "square", f"tap: clock_h{'_N' * levels} ({len(taps)}), named by suffix"),
        ("balance mark", "diamond", f"balance buffers clock_balance_* ({len(balance)})"),
        ("sram buffer", "square", "SRAM subtree: sram_clock_N, _macro, leaves"),
        ("sram pin", "circle", "SRAM A_CLK pin"),
        ("sram link", "line", "tap to SRAM root over leaves: straight lines"),
        ("leaf", "dot", f"leaf buffer, clkbuf_* ({len(leaves)})"),
        ("gate", "triangle", f"clock gate on {CLOCK_PORT} ({len(gates)})"),
        ("partition tree", "line", f"partition's own tree: {partition_levels} levels, {len(partition_taps)} taps"),
        ("sram", "box", "SRAM; dark frame: partition; grey: top's rows"),
    ]
    row = 1.9 * text_h
    lx = margin + overview_width + 2.5 * margin
    ly = cursor + (y2 - y1) * overview_scale + 0.2 * label_h
    for name, form, caption in entries:
        if form == "square":
            wire_layer = {"trunk": "trunk wire", "branch": "branch wire"}.get(name)
            if name.startswith("level"):
                wire_layer = f"{name} wire"
            if wire_layer:
                rectangle(wire_layer, lx, ly - wide / 2, lx + marker * 2.4, ly + wide / 2)
            shape(name, "square", lx, ly, marker * 1.1)
        elif form in ("diamond", "circle", "triangle"):
            shape(name, form, lx, ly, marker * 1.1)
        elif form == "line":
            top.shapes(layer(name)).insert(db.DPath([db.DPoint(lx - marker * 0.6, ly - marker * 0.5),
                                                     db.DPoint(lx + marker * 2.2, ly + marker * 0.5)], line))
        elif form == "dot":
            shape(name, "square", lx, ly, 3.5)
        elif form == "box":
            rectangle(name, lx - marker * 0.6, ly - marker * 0.6, lx + marker * 2.2, ly + marker * 0.6)
        text("legend", caption, lx + marker * 3, ly, label_h)
        ly -= row
    for note in ("Wires are the routed segments of the DEFs on all",
                 "layers, drawn wider than they are. Every partition",
                 "holds the same tree. Tap labels stand beside their tap."):
        text("legend", note, lx - marker * 0.6, ly, label_h)
        ly -= 1.3 * label_h
    bottom = min(overview_bottom, ly)

    # Styles (fill, frame, frame width), from the bottom layer up
    styles = {
        "core": (CORE_FILL, None, 0),
        "partition": (None, SRAM_FRAME, 2),
        "partition tree": (CORE_FRAME, None, 0),
        "partition text": (None, SRAM_FRAME, 0),
        "die": (None, BLACK, 1),
        "panel": (None, CORE_FRAME, 1),
        "leaf": (LEAF, None, 0),
        "gate": (LEAF, BLACK, 1),
        "label background": (WHITE, None, 0),
        "sram link": (SRAM_TREE, None, 0),
        "sram": (SRAM_FILL, SRAM_FRAME, 1),
        "sram text": (None, SRAM_FRAME, 0),
        "sram wire": (SRAM_TREE, None, 0),
        "branch wire": (BRANCH, None, 0),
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
    styles["branch"] = (BRANCH, BLACK, 1)
    styles["partition pin"] = (BRANCH, BLACK, 1)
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

    target = db.DBox(0, bottom, width_px, 0)
    height_px = int(round(target.height()))
    view.save_image_with_options(png_file, width_px, height_px, 1, 1, 0, target, False)

    def spread(values):
        return f"{min(values)}" if min(values) == max(values) else f"{min(values)} to {max(values)}"

    print(f"clock_picture: {png_file} {width_px}x{height_px} px: {len(delays)} delay and {len(trunk)} trunk "
          f"buffers, {len(branch_trunk)} branch and {len(splits)} split buffers to {len(partition_pins)} partition "
          f"{PARTITION_PORT} pins, {len(tree) - len(taps)} H-tree buffers in {levels} levels, {len(taps)} taps, "
          f"{len(balance)} balance buffers, {len(sram_pins)} SRAMs, {len(leaves)} leaf buffers, {len(gates)} clock "
          f"gates, {len(flops)} flops; DEFs read in {read_at - started:.1f} s, {time.time() - started:.1f} s in all")
    print(f"clock_picture: buffer and gate stages from {CLOCK_PORT}: partition {PARTITION_PORT} pins "
          f"{spread([stage for _, stage in partition_pins])}, SRAM A_CLK pins "
          f"{spread([stage for _, stage in sram_pins])}, flops {spread(flops)}; {len(diodes)} antenna diodes "
          f"on the tree")
    print("clock_picture: balance buffers in front of each tap: "
          + " ".join(f"{suffix}:{count}" for suffix, count in in_front.items()))


if __name__ == "__main__":
    main()
