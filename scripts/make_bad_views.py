#!/usr/bin/env python3
# Faulty copies of single view files, on which the view checks must fail

import argparse
import re
import sys


def stop(message):
    print(f"make_bad_views: {message}")
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def shift_liberty_arc(lines, pin, timing_type, shift):
    start = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{pin}") {{'), None)
    if start is None:
        stop(f"no pin {pin} in the Liberty file")
    depth = 0
    group = None
    changed = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if line.strip() == "timing() {":
            group = index
        if group is not None and line.strip() == f"timing_type : {timing_type};":
            break
        depth += line.count("{") - line.count("}")
        if depth <= 0 and index > start:
            stop(f"pin {pin} has no {timing_type} arc")
    else:
        stop(f"pin {pin} has no {timing_type} arc")

    depth = 0
    for index in range(group, len(lines)):
        line = lines[index]
        if "values(" in line or line.lstrip().startswith('"'):
            lines[index] = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                  lambda number: f"{float(number.group()) + shift:.5f}", line)
            changed += 1
        depth += line.count("{") - line.count("}")
        if depth == 0 and index > group:
            break
    if not changed:
        stop(f"the {timing_type} arc of {pin} has no table")
    return lines


def move_lef_pin(lines, pin):
    # The pin's shape is turned onto the left edge, halfway up the outline.
    size = next((line for line in lines if line.strip().startswith("SIZE ")), None)
    if size is None:
        stop("the LEF file has no SIZE")
    height = float(size.split()[3])
    start = next((index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}"), None)
    if start is None:
        stop(f"no pin {pin} in the LEF file")
    for index in range(start, len(lines)):
        words = lines[index].split()
        if words[:1] == ["RECT"]:
            left, bottom, right, top = (float(value) for value in words[1:5])
            width, length = right - left, top - bottom
            middle = round(height / 2, 2)
            lines[index] = (f"        RECT  0 {middle - width / 2:.3f} {length:.3f} {middle + width / 2:.3f} ;")
            return lines
        if words[:2] == ["END", pin]:
            break
    stop(f"pin {pin} has no rectangle")


def drop_sdc_line(lines, text):
    kept = [line for line in lines if line.strip() != text]
    if len(kept) == len(lines):
        stop(f"no line '{text}' in the SDC file")
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["liberty", "lef", "sdc"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin")
    parser.add_argument("--timing-type", default="setup_rising")
    parser.add_argument("--shift", type=float, default=0.05)
    parser.add_argument("--line")
    options = parser.parse_args()

    lines = read_lines(options.source)
    if options.kind == "liberty":
        lines = shift_liberty_arc(lines, options.pin, options.timing_type, options.shift)
    elif options.kind == "lef":
        lines = move_lef_pin(lines, options.pin)
    else:
        lines = drop_sdc_line(lines, options.line)
    with open(options.target, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
