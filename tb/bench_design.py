#!/usr/bin/env python3
"""Write a copy of a design description with bench runs of its own, for runs outside the sign-off list."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description to copy")
    parser.add_argument("runs", nargs="+", help="plusargs of each run")
    parser.add_argument("--without", action="append", default=[], metavar="DEFINE",
                        help="take a define out of the design and the bench (repeatable)")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="add a define to the bench, which the RTL then sees too (repeatable)")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    for name in args.without:
        for place, defines in (("design", design.get("defines", {})), ("bench", design["bench"].get("defines", {}))):
            if name not in defines:
                sys.exit("%s: the %s defines have no %s" % (args.design, place, name))
            del defines[name]
    for text in args.define:
        name, _, value = text.partition("=")
        defines = design["bench"].setdefault("defines", {})
        if not name or name in defines:
            sys.exit("%s: the bench defines already have %s, or no name is given" % (args.design, name or text))
        defines[name] = value or "1"

    # The four-state script runs reset_min from random starts, so it wants that run in every list
    reset_min = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs.split()[0] == "+test=reset_min"]
    if not reset_min:
        sys.exit("%s: no reset_min run" % args.design)
    design["bench"]["plusargs"] = reset_min + args.runs
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
