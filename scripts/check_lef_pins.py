#!/usr/bin/env python3
# Pin sides and layers of the LEF view against the floorplan's pin order

import argparse
import re
import sys


def stop(message):
    print(f"check_lef_pins: {message}")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)\s*$", text, re.MULTILINE)
    if not match:
        stop(f"the layout settings have no {name}")
    return match.group(1)


def netlist_ports(path, design):
    ports = set()
    in_module = False
    for line in read_text(path).splitlines():
        if not in_module:
            in_module = re.match(rf"module {design}\b", line) is not None
            continue
        match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;\s*$", line)
        if match:
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
        elif re.match(r"\s*(wire|inout)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
            break
    if not ports:
        stop(f"no port declarations of {design} in {path}")
    return ports


# Statements that carry no pin geometry
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY",
           "SITE", "DIRECTION", "SHAPE", "PROPERTY"}


def read_lef(path, design):
    size = None
    pins = {}
    pin = None
    layer = None
    section = []
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0]
        place = f"{path} line {number}"
        if keyword == "END":
            if words[1:] == ["LIBRARY"] and not section:
                continue
            if not section:
                stop(f"{place}: END outside any section")
            closed = section.pop()
            if closed == "PIN":
                pin = None
            layer = None
            continue
        if keyword in ("UNITS", "OBS", "PORT"):
            section.append(keyword)
            continue
        if keyword == "MACRO":
            if words[1] != design:
                stop(f"{place}: macro {words[1]}, not {design}")
            section.append("MACRO")
            continue
        if keyword == "PIN":
            if section != ["MACRO"]:
                stop(f"{place}: PIN outside the macro")
            pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
            section.append("PIN")
            continue
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
            continue
        if keyword == "USE" and pin is not None:
            pin["use"] = words[1]
            continue
        if keyword == "LAYER" and section and section[-1] in ("PORT", "OBS"):
            layer = words[1]
            continue
        if keyword == "RECT" and section and section[-1] == "OBS":
            continue
        if keyword == "RECT" and section and section[-1] == "PORT":
            if layer is None or len(words) != 5:
                stop(f"{place}: a pin shape without a layer, or not a rectangle: {text}")
            pin["shapes"].append((layer, *(float(value) for value in words[1:])))
            continue
        if keyword in SKIPPED or keyword.startswith("ANTENNA") or keyword == "LIBRARY":
            continue
        stop(f"{place}: cannot read '{text}'")
    if section:
        stop(f"{path} ends inside {section[-1]}")
    if size is None or not pins:
        stop(f"{path} has no size or no pins for {design}")
    return size, pins


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in ("core_clk", "axil_clk", "pn_out", "mod_sel"):
        return "bottom"
    if base.startswith("m_axis_"):
        return "top"
    if base.startswith(("s_axil_", "scan_")) or base in ("core_rst_n", "axil_rst_n"):
        return "left"
    return None


def side_of(shape, width, height):
    _, left, bottom, right, top = shape
    sides = []
    if bottom == 0:
        sides.append("bottom")
    if top == height:
        sides.append("top")
    if left == 0:
        sides.append("left")
    if right == width:
        sides.append("right")
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="gaibandha_cal")
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()

    settings = read_text(options.settings)
    layers = {"bottom": setting(settings, "pin_layer_vertical"), "top": setting(settings, "pin_layer_vertical"),
              "left": setting(settings, "pin_layer_horizontal")}
    core_left = float(setting(settings, "core_margin_x"))
    clock_free_length = float(setting(settings, "clock_free_length"))
    (width, height), pins = read_lef(options.lef, options.design)
    ports = netlist_ports(options.netlist, options.design)

    failures = []
    for name in sorted(ports - set(pins)):
        failures.append(f"{name} is a port of the netlist but no pin of the LEF")
    for name in sorted(set(pins) - ports - {"VDD", "VSS"}):
        failures.append(f"{name} is a pin of the LEF but no port of the netlist")

    # Sides and layers of the signal pins
    positions = {}
    for name in sorted(ports & set(pins)):
        pin = pins[name]
        side = expected_side(name)
        if side is None:
            failures.append(f"{name} has no side in the floorplan")
            continue
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        for shape in pin["shapes"]:
            sides = side_of(shape, width, height)
            if sides != [side]:
                found = " and ".join(sides) or "no"
                failures.append(f"{name} lies on {found} edge, the floorplan puts it on the {side} edge")
            if shape[0] != layers[side]:
                failures.append(f"{name} is on {shape[0]}, the floorplan puts it on {layers[side]}")
        layer, left, bottom, right, top = pin["shapes"][0]
        positions[name] = ((left + right) / 2, (bottom + top) / 2)

    # Clock corner and channel columns
    # The clock pins come first from the bottom-left corner, and the stretch beyond them on the
    # bottom and left edges carries no other pin. Each channel's select and PN pins lie under
    # its own column of the core.
    # A pin may sit up to one track off its place, where it was snapped to the track grid.
    core_bottom = float(setting(settings, "core_margin_y"))
    snap = max(float(setting(settings, "track_pitch_x")), float(setting(settings, "track_pitch_y")))
    clock_end = core_left + clock_free_length
    for name, (x, y) in sorted(positions.items()):
        side = expected_side(name)
        if name in ("core_clk", "axil_clk"):
            if x > clock_end + snap:
                failures.append(f"{name} is at x {x:.2f}, past the clock corner's end at {clock_end:.2f}")
        elif side == "bottom" and x < clock_end - snap:
            failures.append(f"{name} is at x {x:.2f}, inside the clock corner")
        elif side == "left" and y < core_bottom + clock_free_length - snap:
            failures.append(f"{name} is at y {y:.2f}, inside the clock corner")

    channels = [int(name[7:-1]) for name in positions if re.fullmatch(r"pn_out\[\d+\]", name)]
    if not channels:
        failures.append("no pn_out pin, so the channel columns are unknown")
    else:
        column_width = (width - 2 * core_left) / len(channels)
        for name, (x, _) in sorted(positions.items()):
            match = re.fullmatch(r"(mod_sel|pn_out)\[(\d+)\]", name)
            if not match:
                continue
            bit = int(match.group(2))
            channel = bit // 60 if match.group(1) == "mod_sel" else bit
            low = core_left + channel * column_width
            high = low + column_width
            if not low - snap <= x <= high + snap:
                failures.append(f"{name} is at x {x:.2f}, outside channel {channel}'s column {low:.2f} to {high:.2f}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"{name} is missing, or not a {use.lower()} pin with shapes")
        elif {shape[0] for shape in pin["shapes"]} != {"TopMetal2"}:
            failures.append(f"{name} has shapes on {sorted({shape[0] for shape in pin['shapes']})}, not TopMetal2 alone")

    for failure in failures:
        print(f"FAIL {failure}")
    signals = len(ports & set(pins))
    print(f"lef_pins: {signals} signal pins on a {width} x {height} um outline, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
