#!/usr/bin/env python3
# TopMetal2 wide-line spacing (TM2.bR) on a GDS

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_tm2_spacing: the klayout module is missing (run with $PYTHON_EXE)")

# IHP SG13G2 TopMetal2.drawing, as in the kit's layer properties
TOPMETAL2 = (134, 0)

# TM2.bR
WIDE_LINE = 5.0
MIN_SPACE = 5.0
MIN_RUN = 50.0


def fail(message):
    print(f"check_tm2_spacing: {message}", file=sys.stderr)
    sys.exit(2)


def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            fail(f"{path} has top cells {names}; name one with --top")
        top = tops[0]

    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        fail(f"{path} has no layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{path} has no TopMetal2 shapes under {top.name}")
    return layout, top, metal


def run_key(pair):
    # Group facing edges by the line of the wide edge, so that a run split
    # into several edge pairs is measured as one.
    edge = pair.first
    if edge.p1.y == edge.p2.y:
        return ("horizontal", edge.p1.y, edge.dx() > 0)
    if edge.p1.x == edge.p2.x:
        return ("vertical", edge.p1.x, edge.dy() > 0)
    return None


def span(pair):
    edge = pair.first
    if edge.p1.y == edge.p2.y:
        return sorted((edge.p1.x, edge.p2.x))
    return sorted((edge.p1.y, edge.p2.y))


def find_runs(metal, dbu):
    half = round(WIDE_LINE / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide.merge()

    # Shielding is off because every wide part lies on its own line, whose
    # edges would otherwise shield it from all neighbours.
    space = round(MIN_SPACE / dbu)
    pairs = wide.separation_check(metal, space, metrics=db.Region.Projection, shielded=False)

    groups = {}
    runs = []
    for pair in pairs.each():
        key = run_key(pair)
        if key is None:
            # Diagonal edges are measured pair by pair
            length = pair.first.length()
            if length > MIN_RUN / dbu:
                runs.append((pair.bbox(), length, pair.distance()))
            continue
        groups.setdefault(key, []).append(pair)

    for key, members in groups.items():
        members.sort(key=lambda pair: span(pair)[0])
        current = None
        for pair in members:
            low, high = span(pair)
            if current and low <= current["high"]:
                current["high"] = max(current["high"], high)
                current["box"] += pair.bbox()
                current["distance"] = min(current["distance"], pair.distance())
                continue
            if current:
                runs.append((current["box"], current["high"] - current["low"], current["distance"]))
            current = {"low": low, "high": high, "box": pair.bbox(), "distance": pair.distance()}
        runs.append((current["box"], current["high"] - current["low"], current["distance"]))

    return wide, [run for run in runs if run[1] * dbu > MIN_RUN]


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    args = parser.parse_args()

    layout, top, metal = load(args.gds, args.top)
    dbu = layout.dbu
    wide, runs = find_runs(metal, dbu)

    # Both lines of a pair may be wide, so the same run can be found from either side
    seen = set()
    violations = []
    for box, length, distance in sorted(runs, key=lambda run: (run[0].left, run[0].bottom)):
        key = (box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        violations.append((box, length, distance))

    print(f"{args.gds}: cell {top.name}, {metal.count()} TopMetal2 shapes, "
          f"{wide.count()} wider than {WIDE_LINE:g} um")
    for box, length, distance in violations:
        print(f"TM2.bR  space {distance * dbu:.3f} um  run {length * dbu:.3f} um  "
              f"at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if violations:
        print(f"FAIL: {len(violations)} TM2.bR violations (space below {MIN_SPACE:g} um "
              f"over more than {MIN_RUN:g} um beside a line wider than {WIDE_LINE:g} um)")
        return 1
    print(f"PASS: no TopMetal2 line wider than {WIDE_LINE:g} um has a neighbour closer than "
          f"{MIN_SPACE:g} um over more than {MIN_RUN:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
