#!/usr/bin/env python3
"""Special-net shapes on one layer of two DEFs, compared shape by shape"""

import argparse
import collections
import re
import sys

SUPPLIES = ("VDD", "VSS")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")
SHOWN = 10


class Unreadable(Exception):
    pass


def lef_vias(path):
    """{via name: set of layers} of the fixed vias of a technology LEF"""
    vias = {}
    name = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and name is None:
                    name = words[1]
                    vias[name] = set()
                elif name is not None and words[0] == "LAYER" and len(words) > 1:
                    vias[name].add(words[1].rstrip(";"))
                elif name is not None and words[:2] == ["END", name]:
                    name = None
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    return vias


def def_tokens(handle, path, found):
    """(section, token) of the VIAS and SPECIALNETS sections, with None for a section's end. The
    file is read up to the end of SPECIALNETS, so the nets are never read."""
    section = None
    for line in handle:
        words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                found["units"] = int(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                found[section] = True
                for word in words[1:]:
                    yield section, word
            continue
        if words[:2] == ["END", section]:
            yield section, None
            if section == "SPECIALNETS":
                return
            section = None
            continue
        for word in words:
            yield section, word
    if section is not None:
        raise Unreadable(f"{path} ends inside its {section} section")


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.ahead = []

    def peek(self, offset=0):
        while len(self.ahead) <= offset:
            try:
                self.ahead.append(next(self.tokens))
            except StopIteration:
                raise Unreadable(f"{self.path} ends inside its SPECIALNETS section")
        return self.ahead[offset]

    def take(self):
        self.peek()
        return self.ahead.pop(0)

    def number(self, what):
        word = self.take()
        if word is None or not re.fullmatch(r"-?\d+", word):
            raise Unreadable(f"{self.path}: {what} is '{word}', not a number")
        return int(word)


class SpecialNets:
    """Shapes of the special nets on one layer, as a Counter of keys, and each net's count of
    STRIPE wires on that layer"""

    def __init__(self, path, layer, fixed_vias):
        self.path = path
        self.layer = layer
        self.fixed_vias = fixed_vias
        self.shapes = collections.Counter()
        self.stripes = collections.Counter()
        found = {}
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        with handle:
            tokens = def_tokens(handle, path, found)
            self.via_layers = {}
            statement = []
            for section, word in tokens:
                if section == "SPECIALNETS":
                    self.stream = Stream(self.rest(word, tokens), path)
                    break
                if word is None:
                    continue
                statement.append(word)
                if word == ";":
                    self.define_via(statement)
                    statement = []
            else:
                raise Unreadable(f"{path} has no SPECIALNETS section")
            self.units = found.get("units", 0)
            self.read_nets()

    @staticmethod
    def rest(first, tokens):
        yield first
        for section, word in tokens:
            yield word

    def define_via(self, words):
        # - name + VIARULE ... + LAYERS bottom cut top ... ; or - name + RECT layer ( ) ( ) ... ;
        if words[0] != "-" or len(words) < 3:
            return
        named = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                named.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                named.add(words[index + 1])
        self.via_layers[words[1]] = (named, " ".join(words[2:-1]))

    def fail(self, message):
        raise Unreadable(f"{self.path}: {message}")

    def point(self, net, previous):
        take = self.stream.take
        if take() != "(":
            self.fail(f"a point of net {net} does not open with '('")
        values = []
        while (word := take()) != ")":
            if word is None:
                self.fail(f"a point of net {net} is not closed")
            values.append(word)
        if len(values) not in (2, 3):
            self.fail(f"a point of net {net} has {len(values)} values")
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    self.fail(f"net {net} repeats a coordinate of no earlier point")
                coordinates.append(previous[index])
            elif re.fullmatch(r"-?\d+", value):
                coordinates.append(int(value))
            else:
                self.fail(f"a coordinate of net {net} is '{value}'")
        return tuple(coordinates), tuple(values[2:])

    def via(self, net, name, at, rest):
        if name in self.via_layers:
            named, definition = self.via_layers[name]
        elif name in self.fixed_vias:
            named, definition = self.fixed_vias[name], "LEF"
        else:
            self.fail(f"via {name} of net {net} is defined neither in the DEF nor in the LEF")
        if self.layer in named:
            self.shapes[(net, "via", name, definition, at, rest)] += 1

    def wiring(self, net):
        # layer width [+ SHAPE s] [+ STYLE n] [+ MASK m] points and vias, then NEW and again
        stream = self.stream
        while True:
            layer = stream.take()
            width = stream.number(f"the width of a wire of net {net}")
            options = []
            points = []
            previous = None
            while True:
                following = stream.peek()
                if following == "+" and stream.peek(1) in WIRE_OPTIONS:
                    stream.take()
                    options.append((stream.take(), stream.take()))
                elif following == "(":
                    at, extension = self.point(net, previous)
                    previous = at
                    points.append((at, extension))
                elif following in ("NEW", "+", ";", None):
                    break
                else:
                    name = stream.take()
                    rest = []
                    while stream.peek() not in ("(", "NEW", "+", ";", None):
                        rest.append(stream.take())
                    if previous is None:
                        self.fail(f"via {name} of net {net} has no point")
                    self.via(net, name, previous, " ".join(rest))
            if layer == self.layer and len(points) > 1:
                shape = dict(options).get("SHAPE")
                for start, end in zip(points, points[1:]):
                    self.shapes[(net, "wire", width, tuple(sorted(options)), tuple(sorted([start, end])))] += 1
                    if shape == "STRIPE":
                        self.stripes[net] += 1
            if stream.peek() != "NEW":
                return
            stream.take()

    def read_nets(self):
        stream = self.stream
        declared = stream.take()
        if declared is None or not declared.isdigit() or stream.take() != ";":
            self.fail("the SPECIALNETS header gives no count")
        nets = 0
        while (word := stream.take()) is not None:
            if word != "-":
                self.fail(f"a special net starts with '{word}', not '-'")
            net = stream.take()
            nets += 1
            word = stream.take()
            while word == "(":
                while (word := stream.take()) != ")":
                    if word is None:
                        self.fail(f"a connection of net {net} is not closed")
                word = stream.take()
            while word != ";":
                if word != "+":
                    self.fail(f"net {net} has '{word}' where '+' or ';' was due")
                keyword = stream.take()
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    if keyword == "SHIELD":
                        stream.take()
                    self.wiring(net)
                elif keyword in ("RECT", "POLYGON"):
                    layer = stream.take()
                    shape = []
                    previous = None
                    while stream.peek() not in ("+", ";", None):
                        if stream.peek() == "(":
                            previous = self.point(net, previous)[0]
                            shape.append(previous)
                        else:
                            shape.append(stream.take())
                    if layer == self.layer:
                        self.shapes[(net, keyword.lower(), tuple(shape))] += 1
                elif keyword == "VIA":
                    name = stream.take()
                    rest = []
                    while stream.peek() not in ("(", "+", ";", None):
                        rest.append(stream.take())
                    previous = None
                    while stream.peek() == "(":
                        previous = self.point(net, previous)[0]
                        self.via(net, name, previous, " ".join(rest))
                else:
                    # Attributes without geometry: USE, SOURCE, ORIGINAL, WEIGHT and the like
                    while stream.peek() not in ("+", ";", None):
                        stream.take()
                word = stream.take()
                if word is None:
                    self.fail(f"net {net} is not closed with ';'")
        if nets != int(declared):
            self.fail(f"SPECIALNETS declares {declared} nets, {nets} were read")


def describe(key, units):
    def micron(value):
        return f"{value / units:.3f}"
    net, kind = key[:2]
    if kind == "wire":
        width, options, ends = key[2:]
        points = " to ".join(f"({micron(x)}, {micron(y)})" for (x, y), extension in ends)
        shape = " ".join(value for option, value in options) or "-"
        return f"{net} wire {shape} {micron(width)} um wide from {points}"
    if kind == "via":
        name, definition, (x, y), rest = key[2:]
        return f"{net} via {name} at ({micron(x)}, {micron(y)}){' ' + rest if rest else ''}"
    return f"{net} {kind} {' '.join(str(item) for item in key[2])}"


# Exit 1 is a difference. Exit 2 is a DEF that could not be read or parsed, or one in which VDD
# or VSS has no strap (a STRIPE wire) on the layer, since a comparison of nothing proves nothing.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--layer", default="Metal5")
    parser.add_argument("--lef")
    options = parser.parse_args()

    try:
        fixed_vias = lef_vias(options.lef) if options.lef else {}
        start, changed = (SpecialNets(path, options.layer, fixed_vias) for path in (options.start, options.changed))
    except Unreadable as error:
        print(f"FAIL compare_straps: {error}")
        return 2
    for side in (start, changed):
        kinds = collections.Counter(key[1] for key in side.shapes.elements())
        print(f"compare_straps: {side.path}: {sum(kinds.values())} special-net shapes on {options.layer} "
              f"({', '.join(f'{count} {kind}s' for kind, count in sorted(kinds.items()))}), straps "
              f"{', '.join(f'{net} {side.stripes[net]}' for net in SUPPLIES)}")
    unreadable = [f"{side.path}: {net} has no strap on {options.layer}" for side in (start, changed)
                  for net in SUPPLIES if not side.stripes[net]]
    if not start.units or start.units != changed.units:
        unreadable.append(f"the DEFs give {start.units} and {changed.units} database units a micron")
    if unreadable:
        for message in unreadable:
            print(f"FAIL compare_straps: {message}")
        return 2

    missing = start.shapes - changed.shapes
    added = changed.shapes - start.shapes
    for title, difference in (("only in the start", missing), ("only in the changed DEF", added)):
        for number, key in enumerate(sorted(difference.elements(), key=str)):
            if number == SHOWN:
                print(f"FAIL ... and {sum(difference.values()) - SHOWN} more {title}")
                break
            print(f"FAIL {title}: {describe(key, start.units)}")
    if missing or added:
        print(f"compare_straps: {sum(missing.values())} shapes on {options.layer} only in the start, "
              f"{sum(added.values())} only in the changed DEF")
        return 1
    print(f"compare_straps: the special nets' shapes on {options.layer} are the start's, shape for shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
