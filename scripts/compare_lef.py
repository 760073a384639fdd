#!/usr/bin/env python3
"""Pins and outline of a macro's LEF abstract against an earlier one"""

import argparse
import collections
import sys

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHOWN = 20


class Unreadable(Exception):
    pass


def read_lef(path, design):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    outline = {}
    pins = {}
    obstructions = collections.defaultdict(set)
    section = []
    pin = None
    layer = None
    found = False
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0]
        place = f"{path} line {number}"
        if keyword == "END":
            if not section:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Unreadable(f"{place}: END outside any section")
            closed = section.pop()
            if closed == "PIN":
                pin = None
            layer = None
            continue
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            section.append(keyword)
            continue
        if section and section[-1] in ("UNITS", "PROPERTYDEFINITIONS"):
            continue
        if keyword == "MACRO":
            if words[1] != design:
                raise Unreadable(f"{place}: macro {words[1]}, not {design}")
            found = True
            section.append("MACRO")
            continue
        if section == ["MACRO"] and keyword in OUTLINE:
            outline[keyword] = " ".join(words[1:])
            continue
        if section == ["MACRO"] and keyword == "PIN":
            pin = pins.setdefault(words[1], {"attributes": [], "ports": []})
            section.append("PIN")
            continue
        if section == ["MACRO"] and keyword == "OBS":
            section.append("OBS")
            continue
        if section == ["MACRO", "PIN"] and keyword == "PORT":
            pin["ports"].append([])
            section.append("PORT")
            continue
        if section == ["MACRO", "PIN"]:
            pin["attributes"].append(" ".join(words))
            continue
        if section and section[-1] in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                if layer is None and keyword != "VIA":
                    raise Unreadable(f"{place}: a shape without a layer: {text}")
                shape = (layer, *words)
                if section[-1] == "PORT":
                    pin["ports"][-1].append(shape)
                else:
                    obstructions[layer].add(shape)
            elif keyword not in ("CLASS", "WIDTH", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                raise Unreadable(f"{place}: cannot read '{text}'")
            continue
        if not section and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "LIBRARY"):
            continue
        raise Unreadable(f"{place}: cannot read '{text}'")
    if section:
        raise Unreadable(f"{path} ends inside {section[-1]}")
    if not found or "SIZE" not in outline or not pins:
        raise Unreadable(f"{path} has no macro {design} with a size and pins")
    for pin in pins.values():
        pin["attributes"].sort()
        pin["ports"] = sorted(sorted(port) for port in pin["ports"])
    return outline, pins, obstructions


# The obstructions follow the macro's wiring, so they are counted layer by layer and not judged.
# Exit 1 is a difference in the pins or the outline, exit 2 a LEF that could not be read.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("earlier")
    parser.add_argument("lef")
    options = parser.parse_args()
    try:
        (earlier_outline, earlier_pins, earlier_obstructions), (outline, pins, obstructions) = (
            read_lef(path, options.design) for path in (options.earlier, options.lef))
    except Unreadable as error:
        print(f"FAIL compare_lef: {error}")
        return 2

    failures = []
    for keyword in OUTLINE:
        if earlier_outline.get(keyword) != outline.get(keyword):
            failures.append(f"outline {keyword} is {outline.get(keyword, 'missing')}, "
                            f"was {earlier_outline.get(keyword, 'missing')}")
    for name in sorted(set(earlier_pins) | set(pins)):
        if name not in pins:
            failures.append(f"pin {name} is missing")
            continue
        if name not in earlier_pins:
            failures.append(f"pin {name} is new")
            continue
        before, after = earlier_pins[name], pins[name]
        for line in sorted(set(before["attributes"]) ^ set(after["attributes"])):
            failures.append(f"pin {name} {'had' if line in before['attributes'] else 'has'} '{line}'")
        if before["ports"] != after["ports"]:
            shapes = lambda ports: "; ".join(" ".join(shape) for port in ports for shape in port)
            failures.append(f"pin {name} shapes are {shapes(after['ports'])}, were {shapes(before['ports'])}")

    shape_count = sum(len(port) for pin in pins.values() for port in pin["ports"])
    print(f"compare_lef: {len(pins)} pins with {shape_count} port shapes in {options.lef}, "
          f"{len(earlier_pins)} in {options.earlier}")
    for layer in sorted(set(earlier_obstructions) | set(obstructions)):
        before, after = earlier_obstructions.get(layer, set()), obstructions.get(layer, set())
        print(f"note: obstructions on {layer}: {len(after)} shapes, {len(after - before)} added and "
              f"{len(before - after)} removed since the earlier LEF (not judged)")
    for number, failure in enumerate(failures):
        if number == SHOWN:
            print(f"FAIL ... and {len(failures) - SHOWN} more")
            break
        print(f"FAIL {failure}")
    if failures:
        print(f"compare_lef: {len(failures)} differences in pins and outline")
        return 1
    print(f"compare_lef: pins and outline equal those of {options.earlier}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
