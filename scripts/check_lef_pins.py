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


def plan_ports(text):
    # The partition's settings list its ports by side as a Tcl dict of base names and bit counts.
    start = text.find("set plan_ports {")
    if start < 0:
        stop("the layout settings have no plan_ports")
    depth = 0
    body = ""
    for index in range(text.index("{", start), len(text)):
        character = text[index]
        depth += {"{": 1, "}": -1}.get(character, 0)
        body += character
        if depth == 0:
            break
    sides = {}
    for side, group in re.findall(r"(\w+)\s*\{([^{}]*)\}", body[1:-1]):
        words = group.split()
        if len(words) % 2:
            stop(f"plan_ports side {side} does not pair each port with a bit count")
        sides[side] = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]
    if not sides:
        stop("plan_ports holds no side")
    return sides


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


def check_sides(ports, pins, width, height, side_of_port, layers, failures):
    # Every signal pin on its own side and layer; the centre of each pin's first shape is returned
    positions = {}
    for name in sorted(ports & set(pins)):
        pin = pins[name]
        side = side_of_port(name)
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
    return positions


def check_supplies(pins, layer, failures):
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            failures.append(f"{name} is missing, or not a {use.lower()} pin with shapes")
        elif {shape[0] for shape in pin["shapes"]} != {layer}:
            failures.append(f"{name} has shapes on {sorted({shape[0] for shape in pin['shapes']})}, not {layer} alone")


def channel_of(name):
    match = re.fullmatch(r"(mod_sel|pn_out)\[(\d+)\]", name)
    if not match:
        return None
    bit = int(match.group(2))
    return bit // 60 if match.group(1) == "mod_sel" else bit


def released_level(settings, ports, pins, width, height, failures):
    layers = {"bottom": setting(settings, "pin_layer_vertical"), "top": setting(settings, "pin_layer_vertical"),
              "left": setting(settings, "pin_layer_horizontal")}
    core_left = float(setting(settings, "core_margin_x"))
    clock_free_length = float(setting(settings, "clock_free_length"))
    positions = check_sides(ports, pins, width, height, expected_side, layers, failures)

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
            channel = channel_of(name)
            if channel is None:
                continue
            low = core_left + channel * column_width
            high = low + column_width
            if not low - snap <= x <= high + snap:
                failures.append(f"{name} is at x {x:.2f}, outside channel {channel}'s column {low:.2f} to {high:.2f}")

    check_supplies(pins, "TopMetal2", failures)


def derivative_top(settings, ports, pins, width, height, failures):
    layers = {"bottom": setting(settings, "pin_layer_vertical"), "top": setting(settings, "pin_layer_vertical"),
              "left": setting(settings, "pin_layer_horizontal")}
    positions = check_sides(ports, pins, width, height, expected_side, layers, failures)
    snap = max(float(setting(settings, "track_pitch_x")), float(setting(settings, "track_pitch_y")))
    core_left = float(setting(settings, "core_margin_x"))
    clock_offset = float(setting(settings, "clock_pin_offset"))
    channel_x = float(setting(settings, "channel_x"))
    channel_y = float(setting(settings, "channel_y"))
    channel_width = float(setting(settings, "channel_width"))
    channel_height = float(setting(settings, "channel_height"))
    channel_pitch = float(setting(settings, "channel_pitch"))
    channel_count = int(setting(settings, "channel_count"))

    # Clocks at the bottom-left corner, one offset apart from the core's left side
    for index, name in enumerate(("core_clk", "axil_clk")):
        if name not in positions:
            continue
        x = positions[name][0]
        place = core_left + (index + 1) * clock_offset
        if abs(x - place) > snap:
            failures.append(f"{name} is at x {x:.2f}, the floorplan puts it at {place:.2f}")

    # Select and PN pins under their own partition, stream pins above the gap between the
    # middle partitions, left-edge pins beside the SRAM band above the partitions
    middle = channel_count // 2
    stream_low = channel_x + (middle - 1) * channel_pitch + channel_width / 2
    stream_high = channel_x + middle * channel_pitch + channel_width / 2
    band_bottom = channel_y + channel_height
    seen = set()
    for name, (x, y) in sorted(positions.items()):
        channel = channel_of(name)
        side = expected_side(name)
        if channel is not None:
            seen.add(channel)
            low = channel_x + channel * channel_pitch
            high = low + channel_width
            if not low - snap <= x <= high + snap:
                failures.append(f"{name} is at x {x:.2f}, outside partition {channel}'s width {low:.2f} to {high:.2f}")
        elif side == "top" and not stream_low <= x <= stream_high:
            failures.append(f"{name} is at x {x:.2f}, not between the middle partitions' centres "
                            f"{stream_low:.2f} and {stream_high:.2f}")
        elif side == "left" and y < band_bottom - snap:
            failures.append(f"{name} is at y {y:.2f}, below the SRAM band's side from {band_bottom:.2f}")
    if seen != set(range(channel_count)):
        failures.append(f"select and PN pins found for partitions {sorted(seen)}, the floorplan has {channel_count}")

    check_supplies(pins, "TopMetal2", failures)


def partition(settings, ports, pins, width, height, failures):
    # Sides by the plan's port list, every pin on one layer, and each pin at its place along
    # its edge as the partition's pin script computes it
    plan = plan_ports(settings)
    sides = {}
    for side, groups in plan.items():
        for base, count in groups:
            bits = [base] if count == 1 and base in ports else [f"{base}[{bit}]" for bit in range(count)]
            for name in bits:
                sides[name] = "bottom" if side == "bottom" else "top"
    layer = setting(settings, "pin_layer")
    positions = check_sides(ports, pins, width, height, sides.get, {"bottom": layer, "top": layer}, failures)
    snap = max(float(setting(settings, "track_pitch_x")), float(setting(settings, "track_pitch_y")))
    clock_x = float(setting(settings, "clock_pin_x"))
    bottom_pitch = float(setting(settings, "bottom_pin_pitch"))
    top_start = float(setting(settings, "top_pin_start"))
    top_pitch = float(setting(settings, "top_pin_pitch"))
    sample_pitch = float(setting(settings, "sample_pin_pitch"))

    def ordered(side):
        names = []
        for base, count in plan.get(side, []):
            names += [base] if count == 1 and base in ports else [f"{base}[{bit}]" for bit in range(count)]
        return names

    places = {}
    bottom = ordered("bottom")
    if not bottom:
        failures.append("the plan puts no pin on the bottom edge")
    else:
        places[bottom[0]] = clock_x
        others = bottom[1:]
        half = (len(others) - 1) // 2
        for index, name in enumerate(others):
            step = index - half if index < half else index - half + 1
            places[name] = clock_x + step * bottom_pitch
    for index, name in enumerate(ordered("top")):
        places[name] = top_start + index * top_pitch
    centre = ordered("centre")
    for index, name in enumerate(centre):
        places[name] = clock_x - (len(centre) - 1) // 2 * sample_pitch + index * sample_pitch
    for name, (x, _) in sorted(positions.items()):
        if name in places and abs(x - places[name]) > snap:
            failures.append(f"{name} is at x {x:.2f}, the floorplan puts it at {places[name]:.2f}")

    check_supplies(pins, "TopMetal1", failures)


LEVELS = {"gaibandha_cal": released_level, "gaibandha_cal_x4": derivative_top, "cal_channel": partition}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--design", default="gaibandha_cal")
    parser.add_argument("--settings", default="flow/settings.tcl")
    options = parser.parse_args()
    if options.design not in LEVELS:
        stop(f"no pin rules for {options.design}")

    settings = read_text(options.settings)
    (width, height), pins = read_lef(options.lef, options.design)
    ports = netlist_ports(options.netlist, options.design)

    failures = []
    for name in sorted(ports - set(pins)):
        failures.append(f"{name} is a port of the netlist but no pin of the LEF")
    for name in sorted(set(pins) - ports - {"VDD", "VSS"}):
        failures.append(f"{name} is a pin of the LEF but no port of the netlist")
    LEVELS[options.design](settings, ports, pins, width, height, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    signals = len(ports & set(pins))
    print(f"lef_pins: {signals} signal pins on a {width} x {height} um outline, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
