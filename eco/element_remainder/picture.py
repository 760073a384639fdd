"""Cells added by the ECO over the routed layout, generator of doc/layout_eco.png: picture.py START_DEF ECO_DEF PNG [WIDTH]"""

import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

CHANNELS = 3

# Colours of the picture
WHITE, BLACK = 0xFFFFFF, 0x000000
CORE_FILL = 0xF4F4F4
CORE_FRAME = 0xA0A0A0
OCCUPANCY = (0xE2E2E2, 0xCDCDCD)
SRAM_FILL = 0xC9CED6
SRAM_FRAME = 0x6B7280
LOGIC = (0x1F5FD0, 0x2CA02C, 0x7B2CBF)
REGISTER = 0xD62728
CLOCK_LEAF = 0xE0119D
SCAN_ENABLE = 0x00B5C8
REPAIR = 0xFF8C00

# Occupancy tiles and the thresholds of their two grey levels
TILE_ROWS = 2
TILE_SITES = 16
OCCUPANCY_LEVELS = (0.35, 0.7)

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\w+)((?:\s+\+.*)?)\s*;\s*$")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
LOGIC_NAME = re.compile(r"eco_remainder_(\d+)_\d+")
CLOCK_NAME = re.compile(r"clkbuf_eco_remainder_(\d+)_\d+")
SCAN_ENABLE_NAME = re.compile(r"scan_enable_buffer_eco_remainder_(\d+)_\d+")
CHANNEL_NAME = re.compile(r"g_channel\\?\[(\d+)\\?\]")


def fail(message):
    sys.exit(f"picture: {message}")


def is_fill(master):
    return master.startswith("sg13g2_fill_")


# LEF: size and class of every macro
def read_lef(path, macros):
    macro = name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macro = {"size": None, "class": ""}
            macros[name] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and not macro["class"]:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[:2] == ["END", name]:
            macro = None


# DEF up to the end of its components: units, die, rows and every component with its place
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    design = {"name": None, "units": None, "die": None, "rows": [], "components": {}}
    declared = None
    item = []
    ended = False
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if declared is None:
                if not words:
                    continue
                try:
                    if words[0] == "DESIGN":
                        design["name"] = words[1]
                    elif words[0] == "UNITS":
                        design["units"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                        xs, ys = values[0::2], values[1::2]
                        design["die"] = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        design["rows"].append((x, y, x + count * step, step))
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                except (IndexError, ValueError):
                    fail(f"{path} line {number}: cannot read {words[0]}: {line.strip()}")
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            if not words:
                continue
            item.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(item)
            item = []
            match = COMPONENT.match(text)
            if not match:
                fail(f"{path} line {number}: cannot read the component {text[:120]}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            where = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
            design["components"][name] = (master, where)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if not ended:
        fail(f"{path} ends inside its COMPONENTS section")
    if len(design["components"]) != declared:
        fail(f"{path} declares {declared} components and lists {len(design['components'])}")
    return design


# Kind of a cell that the ECO added, from its name
def kind_of(name):
    for pattern, kind in ((LOGIC_NAME, "logic"), (CLOCK_NAME, "clock leaf"), (SCAN_ENABLE_NAME, "scan enable")):
        match = pattern.fullmatch(name)
        if match:
            return kind, int(match.group(1))
    channel = CHANNEL_NAME.search(name)
    if channel and ("u2_remainder" in name or "u1_shift" in name):
        return "register", int(channel.group(1))
    return "repair", None


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: picture.py START_DEF ECO_DEF PNG [WIDTH]")
    start_file, eco_file, png_file = sys.argv[1:4]
    try:
        width_px = int(sys.argv[4]) if len(sys.argv) == 5 else 800
    except ValueError:
        fail(f"width {sys.argv[4]} is not a number of pixels")
    started = time.time()

    macros = {}
    for variable in ("CELL_LEF", "SRAM_LEF"):
        lef = os.environ.get(variable)
        if not lef or not os.path.isfile(lef):
            fail(f"{variable} names no LEF file ({lef})")
        read_lef(lef, macros)

    start = read_def(start_file)
    eco = read_def(eco_file)
    for path, design in ((start_file, start), (eco_file, eco)):
        if design["units"] is None or design["die"] is None or not design["rows"]:
            fail(f"{path} lacks UNITS, DIEAREA or ROW before its components")
    start_names = {name for name, (master, _) in start["components"].items() if not is_fill(master)}
    read_at = time.time()

    # Cells of the ECO and start cells, with their boxes in microns
    units = float(eco["units"])

    def outline(name, master, where):
        if master not in macros or macros[master]["size"] is None:
            fail(f"{eco_file}: no LEF size for {master} of {name}")
        if where is None:
            fail(f"{eco_file}: {name} is not placed")
        width, height = macros[master]["size"]
        x, y, orient = where
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units, y / units, x / units + width, y / units + height

    added = {}
    start_cells = []
    srams = {}
    for name, (master, where) in eco["components"].items():
        if is_fill(master):
            continue
        if macros.get(master, {}).get("class") == "BLOCK":
            srams[name] = outline(name, master, where)
        elif name in start_names:
            start_cells.append(outline(name, master, where))
        else:
            added[name] = kind_of(name) + (outline(name, master, where),)
    if not added:
        fail(f"no ECO cells: every cell of {eco_file} is a fill cell or in {start_file}")
    strays = sorted(name for name, (kind, channel, _) in added.items()
                    if channel is not None and not 0 <= channel < CHANNELS)
    if strays:
        fail(f"{len(strays)} ECO cells name a channel outside 0 to {CHANNELS - 1}, first {strays[0]}")
    removed = len(start_names - set(eco["components"]))

    counts = {}
    for kind, channel, _ in added.values():
        key = f"{kind} {channel}" if kind == "logic" else kind
        counts[key] = counts.get(key, 0) + 1
    repair_prefixes = {}
    for name, (kind, _, _) in added.items():
        if kind == "repair":
            prefix = re.sub(r"[\d_]+$", "", name) or name
            repair_prefixes[prefix] = repair_prefixes.get(prefix, 0) + 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout_eco")
    layer_names = []

    def layer(name):
        if name not in layer_names:
            layer_names.append(name)
        return layout.layer(layer_names.index(name) + 1, 0)

    def box(name, x1, y1, x2, y2):
        top.shapes(layer(name)).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    # Text in the stroke font, about 0.9 of its height wide a character
    def text(name, string, x, y, height, anchor="left"):
        length = 0.92 * height * len(string)
        left = {"left": x, "centre": min(max(x - length / 2, x1), x2 - length)}[anchor]
        label = db.DText(string, db.DTrans(db.DVector(left, y)), height, 2)
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(label)

    # Sizes in microns, from the width of a pixel
    x1, y1, x2, y2 = (value / units for value in eco["die"])
    px = (x2 - x1) / width_px * 1.03
    text_h = 11 * px
    marker = 9 * px

    # Die, core and SRAMs
    box("die", x1, y1, x2, y2)
    rows = sorted(eco["rows"], key=lambda row: row[1])
    row_ys = sorted({row[1] for row in rows})
    row_h = min(b - a for a, b in zip(row_ys, row_ys[1:])) if len(row_ys) > 1 else 0
    site = rows[0][3]
    core_x1, core_x2 = min(row[0] for row in rows), max(row[2] for row in rows)
    box("core", core_x1 / units, row_ys[0] / units, core_x2 / units, (row_ys[-1] + row_h) / units)
    for name, (sx1, sy1, sx2, sy2) in sorted(srams.items()):
        box("sram", sx1, sy1, sx2, sy2)
        indices = re.findall(r"\[(\d+)\\?\]", name)
        caption = f"SRAM ch{indices[0]} bank{indices[1]}" if len(indices) >= 2 else "SRAM"
        text("sram text", caption, (sx1 + sx2) / 2, (sy1 + sy2) / 2, text_h, anchor="centre")

    # Occupancy of the start cells
    # A cell's area is shared among the tiles that it spans along its row.
    tile_w = TILE_SITES * site / units
    tile_h = TILE_ROWS * row_h / units
    origin_x, origin_y = core_x1 / units, row_ys[0] / units
    columns = int((core_x2 - core_x1) / units / tile_w) + 1
    used = {}
    for cx1, cy1, cx2, cy2 in start_cells:
        tile_y = int((cy1 + 1e-6 - origin_y) / tile_h)
        first = int((cx1 - origin_x) / tile_w)
        last = min(int((cx2 - 1e-6 - origin_x) / tile_w), columns - 1)
        for column in range(first, last + 1):
            left = origin_x + column * tile_w
            overlap = min(cx2, left + tile_w) - max(cx1, left)
            used[(tile_y, column)] = used.get((tile_y, column), 0.0) + overlap * (cy2 - cy1)
    for tile_y in sorted({key[0] for key in used}):
        levels = [sum(used.get((tile_y, column), 0.0) / (tile_w * tile_h) >= level for level in OCCUPANCY_LEVELS)
                  for column in range(columns)]
        column = 0
        while column < columns:
            end = column
            while end + 1 < columns and levels[end + 1] == levels[column]:
                end += 1
            if levels[column]:
                box(f"occupancy {levels[column]}", origin_x + column * tile_w, origin_y + tile_y * tile_h,
                    min(origin_x + (end + 1) * tile_w, core_x2 / units), origin_y + (tile_y + 1) * tile_h)
            column = end + 1

    # ECO cells, at their size but never smaller than a few pixels
    def cell(name, bounds, least):
        bx1, by1, bx2, by2 = bounds
        cx, cy = (bx1 + bx2) / 2, (by1 + by2) / 2
        half_w, half_h = max(bx2 - bx1, least) / 2, max(by2 - by1, least) / 2
        box(name, cx - half_w, cy - half_h, cx + half_w, cy + half_h)

    least = {"repair": 2.5 * px, "logic": 2.5 * px, "register": 3 * px, "clock leaf": marker, "scan enable": marker}
    for kind, channel, bounds in added.values():
        cell(f"logic {channel}" if kind == "logic" else kind, bounds, least[kind])

    # Channel labels above the change of each channel
    for channel in range(CHANNELS):
        boxes = [bounds for kind, number, bounds in added.values()
                 if number == channel and kind in ("logic", "register")]
        if boxes:
            left = min(bounds[0] for bounds in boxes)
            right = max(bounds[2] for bounds in boxes)
            high = max(bounds[3] for bounds in boxes)
            text(f"channel label {channel}", f"channel {channel}", (left + right) / 2, high + 1.2 * text_h,
                 text_h * 1.1, anchor="centre")

    # Title and legend
    text("title", f"{eco['name']}: cells added by the ECO, over the start cells", x1, y2 + 2.0 * text_h,
         text_h * 1.2)
    entries = [(f"logic {channel}", f"logic, channel {channel} ({counts.get(f'logic {channel}', 0)})")
               for channel in range(CHANNELS)]
    entries += [
        ("register", f"new registers ({counts.get('register', 0)})"),
        ("clock leaf", f"clock leaf buffers ({counts.get('clock leaf', 0)})"),
        ("scan enable", f"scan-enable buffers ({counts.get('scan enable', 0)})"),
        ("repair", f"timing repair ({counts.get('repair', 0)})"),
        ("occupancy 2", f"start cells, rows over {OCCUPANCY_LEVELS[1]:.0%} full"),
        ("occupancy 1", f"start cells, rows {OCCUPANCY_LEVELS[0]:.0%} to {OCCUPANCY_LEVELS[1]:.0%} full"),
        ("sram", "SRAM macro"),
    ]
    per_column = -(-len(entries) // 2)
    row_step = 1.9 * text_h
    legend_top = y1 - 2.6 * text_h
    column_w = (x2 - x1) / 2
    for index, (name, caption) in enumerate(entries):
        col, line_no = divmod(index, per_column)
        lx = x1 + col * column_w + marker
        ly = legend_top - line_no * row_step
        box(name, lx - marker * 0.6, ly - marker * 0.6, lx + marker * 0.6, ly + marker * 0.6)
        text("legend", caption, lx + marker * 1.4, ly, text_h)
    note = "Added cells are drawn a few pixels wide at least, so larger than they are."
    text("legend", note, x1 + marker * 0.4, legend_top - per_column * row_step, text_h)
    bottom = legend_top - (per_column + 0.7) * row_step

    # Styles (fill, frame, frame width), from the bottom layer up
    styles = {
        "core": (CORE_FILL, CORE_FRAME, 1),
        "occupancy 1": (OCCUPANCY[0], None, 0),
        "occupancy 2": (OCCUPANCY[1], None, 0),
        "die": (None, BLACK, 1),
        "sram": (SRAM_FILL, SRAM_FRAME, 1),
        "sram text": (None, SRAM_FRAME, 0),
        "repair": (REPAIR, None, 0),
    }
    for channel in range(CHANNELS):
        styles[f"logic {channel}"] = (LOGIC[channel], None, 0)
    styles["register"] = (REGISTER, None, 0)
    styles["clock leaf"] = (CLOCK_LEAF, BLACK, 1)
    styles["scan enable"] = (SCAN_ENABLE, BLACK, 1)
    for channel in range(CHANNELS):
        styles[f"channel label {channel}"] = (None, LOGIC[channel], 0)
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
    # The last layer of the list is painted on top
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
    # A picture left from an earlier run must not pass for this one.
    if os.path.exists(png_file):
        os.remove(png_file)
    view.save_image_with_options(png_file, width_px, height_px, 1, 1, 0, target, False)
    if not os.path.isfile(png_file) or os.path.getsize(png_file) == 0:
        fail(f"no picture written to {png_file}")

    repair_text = ", ".join(f"{prefix} {count}" for prefix, count in
                            sorted(repair_prefixes.items(), key=lambda entry: -entry[1]))
    print(f"picture: {png_file} {width_px}x{height_px} px: ECO cells {len(added)}: "
          + ", ".join(f"logic ch{channel} {counts.get(f'logic {channel}', 0)}" for channel in range(CHANNELS))
          + f", registers {counts.get('register', 0)}, clock leaf buffers {counts.get('clock leaf', 0)}, "
          f"scan-enable buffers {counts.get('scan enable', 0)}, repair {counts.get('repair', 0)} ({repair_text}); "
          f"start cells removed {removed}, kept {len(start_cells)}; "
          f"DEFs read in {read_at - started:.1f} s, {time.time() - started:.1f} s in all")


if __name__ == "__main__":
    main()
