#!/usr/bin/env python3
"""Arc inventory of a Liberty model, and arc-by-arc differences between two models.

inventory LIB              prints the arcs of the model, one a line
check LIB INVENTORY        exit 1 if the model's arcs differ from the inventory
diff OLD NEW               prints the largest difference of every arc, clock pin first
midpoints LIB              prints the midpoints between the transition index points of the clock pin's arcs

Exit 2 is a model or inventory that could not be read.
"""

import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def stop(message):
    print(f"compare_liberty: {message}")
    sys.exit(2)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                stop(f"cannot read the Liberty text at offset {position}")
            return
        position = match.end()
        comment, continuation, string, punctuation, word = match.groups()
        if comment or continuation:
            continue
        yield string if string is not None else punctuation if punctuation is not None else word


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    stream = list(tokens(text))
    root = Group('file', [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            stop(f"{path} ends inside a group")
        index += 1
        return stream[index - 1]

    while index < len(stream):
        word = take()
        if word == '}':
            if len(stack) == 1:
                stop(f"{path} closes a group that was never opened")
            stack.pop()
            continue
        following = take()
        if following == ':':
            value = take()
            while stream[index] != ';':
                value += take()
            take()
            stack[-1].attributes[word] = value.strip('"')
        elif following == '(':
            args = []
            while (item := take()) != ')':
                if item != ',':
                    args.append(item.strip('"'))
            after = take()
            if after == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ';':
                stack[-1].attributes.setdefault(word, []).append(args)
            else:
                stop(f"{path}: {word}(...) is followed by {after!r}")
        else:
            stop(f"{path}: {word} is followed by {following!r}")
    if len(stack) != 1:
        stop(f"{path} ends inside a group")
    libraries = [group for group in root.groups if group.kind == 'library']
    if len(libraries) != 1:
        stop(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('\\', ' ').replace('"', '').split(',') if value.strip()]


TABLE_KINDS = ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition', 'rise_constraint', 'fall_constraint')


def arcs(path):
    """{(pin, related pin, timing type, sense, condition, table kind): (axes, values)} of the model's one cell"""
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind == 'lu_table_template':
            axes = [numbers(group.attributes[f'index_{n}'][0][0]) if isinstance(group.attributes.get(f'index_{n}'), list)
                    else None for n in (1, 2)]
            variables = [group.attributes.get(f'variable_{n}') for n in (1, 2)]
            templates[group.args[0]] = [(variable, axis) for variable, axis in zip(variables, axes) if variable]
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        stop(f"{path} holds {len(cells)} cells")
    found = {}
    pins = {}
    members = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            members.append(group)
        elif group.kind == 'bus':
            members += [pin for pin in group.groups if pin.kind == 'pin']
    for pin in members:
        name = pin.args[0]
        pins[name] = pin.attributes.get('direction', '?')
        for timing in pin.groups:
            if timing.kind != 'timing':
                continue
            kinds = [table for table in timing.groups if table.kind in TABLE_KINDS]
            if not kinds:
                stop(f"{path}: a timing group of pin {name} has no table")
            for table in kinds:
                key = (name, timing.attributes.get('related_pin', '-'), timing.attributes.get('timing_type', 'combinational'),
                       timing.attributes.get('timing_sense', '-'),
                       'when=' + timing.attributes.get('when', timing.attributes.get('sdf_cond', '-')).replace(' ', ''),
                       table.kind)
                if key in found:
                    stop(f"{path}: arc {' '.join(key)} is written twice")
                template = table.args[0] if table.args else 'scalar'
                rows = numbers(','.join(table.attributes['values'][0])) if 'values' in table.attributes else []
                if template == 'scalar':
                    axes = []
                else:
                    if template not in templates:
                        stop(f"{path}: arc {' '.join(key)} names no known template {template}")
                    axes = []
                    for number, (variable, axis) in enumerate(templates[template], start=1):
                        own = table.attributes.get(f'index_{number}')
                        axes.append((variable, numbers(own[0][0]) if own else axis))
                size = 1
                for variable, axis in axes:
                    size *= len(axis)
                if len(rows) != size:
                    stop(f"{path}: arc {' '.join(key)} has {len(rows)} values for a table of {size}")
                found[key] = (axes, rows)
    return pins, found


def inventory(path):
    pins, found = arcs(path)
    lines = [f"pin {name} {direction}" for name, direction in sorted(pins.items())]
    lines += [("arc " + " ".join(key) + " " + ",".join(variable for variable, axis in found[key][0])).rstrip()
              for key in sorted(found)]
    return lines


def lookup(axes, values, point):
    """Value of a table at a point, by linear interpolation and extrapolation on each axis"""
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0][1], values, point[0])
    first, second = axes[0][1], axes[1][1]
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    column = [interpolate(second, row, point[1]) for row in rows]
    return interpolate(first, column, point[0])


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, at) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return values[index] + (at - low) / (high - low) * (values[index + 1] - values[index])


def points(axes):
    """The new table's index points and the midpoints between them"""
    grids = []
    for variable, axis in axes:
        grid = set(axis)
        grid.update((low + high) / 2 for low, high in zip(axis, axis[1:]))
        grids.append(sorted(grid))
    if not grids:
        return [()]
    if len(grids) == 1:
        return [(x,) for x in grids[0]]
    return [(x, y) for x in grids[0] for y in grids[1]]


def diff(old_path, new_path, limit):
    old_pins, old = arcs(old_path)
    new_pins, new = arcs(new_path)
    status = 0
    for key in sorted(set(old) ^ set(new)):
        print(f"ONLY {'old' if key in old else 'new'} {' '.join(key)}")
        status = 1
    rows = []
    for key in set(old) & set(new):
        old_axes, old_values = old[key]
        new_axes, new_values = new[key]
        if [variable for variable, axis in old_axes] != [variable for variable, axis in new_axes]:
            print(f"AXES {' '.join(key)} differ")
            status = 1
            continue
        worst = (0.0, None)
        for point in points(new_axes):
            if any(at > max(axis) for at, (variable, axis) in zip(point, old_axes)
                   if 'capacitance' not in variable):
                continue
            change = lookup(new_axes, new_values, point) - lookup(old_axes, old_values, point)
            if abs(change) > abs(worst[0]):
                worst = (change, point)
        rows.append((key, worst))
    clock_pins = {key[0] for key in new if key[2] in ('min_clock_tree_path', 'max_clock_tree_path')}
    clock_rows = sorted((row for row in rows if row[0][0] in clock_pins), key=lambda row: row[0])
    other_rows = sorted((row for row in rows if row[0][0] not in clock_pins), key=lambda row: -abs(row[1][0]))
    for title, shown in (("clock pin arcs", clock_rows), (f"largest {limit} of the other arcs", other_rows[:limit])):
        print(f"# {title}")
        for key, (change, point) in shown:
            where = ' '.join(f"{at:.4f}" for at in point) if point else '-'
            print(f"{change * 1000:+9.2f} ps at {where:>15}  {' '.join(key)}")
    largest = max((abs(change) for key, (change, point) in rows), default=0.0)
    print(f"compare_liberty: {len(rows)} arcs in both, {len(set(old) ^ set(new))} in one only, "
          f"largest difference {largest * 1000:.2f} ps")
    return status


def main():
    if len(sys.argv) == 3 and sys.argv[1] == 'inventory':
        print(f"# Arc inventory of {sys.argv[2].split('/')[-1]}, written by scripts/compare_liberty.py inventory")
        print("\n".join(inventory(sys.argv[2])))
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == 'check':
        try:
            expected = [line.rstrip('\n') for line in open(sys.argv[3]) if not line.startswith('#')]
        except OSError as error:
            stop(f"cannot read {sys.argv[3]}: {error}")
        if not expected:
            stop(f"{sys.argv[3]} lists no arc")
        actual = inventory(sys.argv[2])
        missing = sorted(set(expected) - set(actual))
        added = sorted(set(actual) - set(expected))
        for line in missing:
            print(f"FAIL missing from {sys.argv[2]}: {line}")
        for line in added:
            print(f"FAIL not in the inventory: {line}")
        print(f"compare_liberty: {len(actual)} pins and arcs in {sys.argv[2]}, {len(expected)} in the inventory, "
              f"{len(missing)} missing, {len(added)} added")
        return 1 if missing or added else 0
    if len(sys.argv) == 3 and sys.argv[1] == 'midpoints':
        pins, found = arcs(sys.argv[2])
        axes = [axes for key, (axes, values) in found.items() if key[2] == 'max_clock_tree_path']
        if not axes or len(axes[0]) != 1 or 'transition' not in axes[0][0][0]:
            stop(f"{sys.argv[2]} has no clock tree path arc on a transition axis")
        axis = axes[0][0][1]
        print(" ".join(f"{(low + high) / 2:.4f}" for low, high in zip(axis, axis[1:])))
        return 0
    if len(sys.argv) in (4, 5) and sys.argv[1] == 'diff':
        return diff(sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) == 5 else 20)
    print(__doc__)
    return 2


if __name__ == '__main__':
    sys.exit(main())
