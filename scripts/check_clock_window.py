#!/usr/bin/env python3
"""Earliest and latest flop arrivals of a partition against those of its start layout."""

import argparse
import re
import sys

LINE = re.compile(r"^clock_arrival (\w+) min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+) skew ([-0-9.]+)$")


def arrivals(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("clock_arrival"):
                continue
            match = LINE.match(line.strip())
            if not match:
                raise ValueError("%s: unreadable line: %s" % (path, line.strip()))
            found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="final summary of the new layout")
    parser.add_argument("start", help="final summary of the start layout")
    parser.add_argument("--window", type=float, default=0.030, help="largest change of either arrival, ns")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()

    try:
        new = arrivals(args.summary)
        old = arrivals(args.start)
    except (OSError, ValueError) as error:
        print("clock_window: %s" % error)
        return 2

    failed = False
    for corner in args.corners:
        if corner not in new or corner not in old:
            print("clock_window: no clock_arrival line for the %s corner in %s" % (
                corner, args.summary if corner not in new else args.start))
            return 2
        for index, name in enumerate(("earliest", "latest")):
            change = new[corner][index] - old[corner][index]
            verdict = "within" if abs(change) <= args.window + 1e-9 else "OUTSIDE"
            failed |= verdict == "OUTSIDE"
            print("clock_window %s %-8s %.3f ns, start %.3f ns, change %+.3f ns, %s the window of %.3f ns" % (
                corner, name, new[corner][index], old[corner][index], change, verdict, args.window))
    print("clock_window: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
