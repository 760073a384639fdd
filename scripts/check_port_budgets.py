#!/usr/bin/env python3
# The partition's port budgets against the flat slack on the paths through its ports

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CHECKS = {"slow": ("setup", 1), "fast": ("hold", 0)}


def stop(message):
    print(f"check_port_budgets: {message}")
    sys.exit(2)


def read_budgets(path, partition):
    try:
        with open(path, "rb") as handle:
            configuration = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        stop(f"cannot read {path}: {error}")
    groups = []
    for entry in configuration.get("timing", {}).get("port", []):
        for direction in ("input", "output"):
            budget = entry.get(f"{direction}_ns")
            if budget is None:
                continue
            if len(budget) != 2 or not all(isinstance(value, (int, float)) for value in budget):
                stop(f"{path}: {direction}_ns of {entry.get('name')} is not a minimum and a maximum")
            if not entry.get("name") or not entry.get("modes"):
                stop(f"{path}: a budget names no port or no mode: {entry}")
            for mode in entry["modes"]:
                groups.append({"names": entry["name"], "mode": mode, "direction": direction,
                               "budget": (float(budget[0]), float(budget[1]))})
    if not groups:
        stop(f"{path} sets no port budget of {partition}")
    return groups


def read_view_delays(path):
    # Port delays of the partition's view SDC by port and bound: {(port, "input", "max"): value}
    delays = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.match(r"set_(input|output)_delay (-?[0-9.]+) .*-(min|max) .*\[get_ports \{([^}]*)\}\]$", line)
        if not match:
            stop(f"{path} line {number} is not a port delay that the check reads: {line[:100]}")
        direction, value, bound, names = match.groups()
        for name in names.split():
            delays[(name, direction, bound)] = float(value)
    if not delays:
        stop(f"{path} sets no port delay")
    return delays


def read_table(path, side):
    rows = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(\S+) (\S+) (input|output) (\S+) (none|unused|-?[0-9]+\.[0-9]+)", line)
        if not match:
            stop(f"{path} line {number} is not a port slack: {line}")
        instance, port, direction, _, slack = match.groups()
        if (side == "partition") != (instance == "-"):
            stop(f"{path} line {number} names instance {instance} on the {side} side")
        if slack == "unused" and side == "partition":
            stop(f"{path} line {number} marks a port of the partition itself unused")
        rows.append((instance, port, direction, slack if slack in ("none", "unused") else float(slack)))
    if not rows:
        stop(f"{path} holds no port")
    return rows


def main():
    try:
        judge()
    except (KeyError, TypeError, ValueError) as error:
        stop(f"cannot read the budgets or tables: {error!r}")


def judge():
    parser = argparse.ArgumentParser()
    parser.add_argument("configuration")
    parser.add_argument("tables", help="folder of the timing tables, MODE_CORNER_SIDE.txt")
    parser.add_argument("--partition", default="cal_channel")
    parser.add_argument("--views", required=True, help="the partition's views, with its SDC per mode")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--report", required=True)
    parser.add_argument("--bounded", action="append", default=[],
                        help="MODE:PORTS of a budget whose path the top level bounds by set_max_delay alone")
    options = parser.parse_args()

    groups = read_budgets(options.configuration, options.partition)
    modes = options.modes.split(",")
    failures = []
    lines = []

    # Budgets as the constraints set them
    # The partition's own timing reads its view SDC, so each budget must stand there as a port
    # delay, or the slack on the partition side would answer a different budget.
    for mode in modes:
        delays = read_view_delays(f"{options.views}/{options.partition}_{mode}.sdc")
        for group in (group for group in groups if group["mode"] == mode):
            ports = {port for port, direction, _ in delays if direction == group["direction"]}
            matched = [port for port in sorted(ports)
                       if any(fnmatch.fnmatchcase(port, pattern) for pattern in group["names"])]
            for port in matched:
                for bound, value in zip(("min", "max"), group["budget"]):
                    found = delays.get((port, group["direction"], bound))
                    if found is None or abs(found - value) > 1e-6:
                        failures.append(f"{mode} {port}: the view SDC sets {group['direction']} delay -{bound} "
                                        f"{found}, the configuration's budget is {value}")

    # Slack through the ports, worst over the instances
    header = (f"{'Mode':<6} {'Ports':<58} {'Dir':<7} {'Check':<6} {'Budget':>7} {'Partition':>10} "
              f"{'Flat':>8} {'Margin':>8} {'Pins':>5}  Worst pin")
    lines.append(header)
    lines.append("-" * len(header))
    tables = {}
    used_bounds = set()
    for group in groups:
        mode, direction = group["mode"], group["direction"]
        if mode not in modes:
            failures.append(f"{mode} is no mode of the check, so budget {group['names']} is not judged")
            continue
        for corner, (check, index) in CHECKS.items():
            for side in ("partition", "flat"):
                if (mode, corner, side) not in tables:
                    tables[(mode, corner, side)] = read_table(f"{options.tables}/{mode}_{corner}_{side}.txt", side)
            alone = {port: slack for _, port, found, slack in tables[(mode, corner, "partition")] if found == direction}
            names = [port for port in alone if any(fnmatch.fnmatchcase(port, pattern) for pattern in group["names"])]
            label = f"{mode} {', '.join(group['names'])} {direction} {check}"
            key = f"{mode}:{','.join(group['names'])}"
            bounded = key in options.bounded
            if bounded:
                used_bounds.add(key)
            row = f"{mode:<6} {', '.join(group['names']):<58.58} {direction:<7} {check:<6} {group['budget'][index]:>7.3f}"
            if not names:
                failures.append(f"{label}: no port of the partition matches")
                continue
            worst_flat = worst_margin = None
            worst_pin = ""
            pins = unused = unchecked = 0
            for instance, port, found, slack in tables[(mode, corner, "flat")]:
                if port not in names:
                    continue
                if found != direction:
                    stop(f"{port} is an {found} flat, an {direction} alone")
                if slack == "unused":
                    unused += 1
                    continue
                if slack == "none" and alone[port] == "none":
                    continue
                if slack == "none" and bounded:
                    unchecked += 1
                    continue
                if slack == "none" or alone[port] == "none":
                    failures.append(f"{label}: {instance}/{port} is timed on one side only "
                                    f"(partition {alone[port]}, flat {slack})")
                    continue
                pins += 1
                margin = slack - alone[port]
                if worst_flat is None or slack < worst_flat:
                    worst_flat = slack
                if worst_margin is None or margin < worst_margin:
                    worst_margin = margin
                    worst_pin = f"{instance}/{port}"
            note = f"  ({unused} outputs that the top level leaves unread)" if unused else ""
            if bounded:
                note += "  (bounded at the top by set_max_delay; flat slack judged, budget not compared)"
            if not pins and bounded and unchecked:
                lines.append(f"{row} {'':>10} {'none':>8}  (no {check} check at the top on {unchecked} pins)")
                continue
            if not pins:
                failures.append(f"{label}: no path through these ports")
                lines.append(f"{row} {'':>10} {'none':>8}{note}")
                continue
            worst_alone = min(alone[port] for port in names if alone[port] != "none")
            lines.append(f"{row} {worst_alone:>+10.3f} {worst_flat:>+8.3f} {worst_margin:>+8.3f} {pins:>5}  "
                         f"{worst_pin}{note}")
            if worst_flat < 0:
                failures.append(f"{label}: flat slack {worst_flat:+.3f} ns")
            if worst_margin < 0 and not bounded:
                failures.append(f"{label}: budget {group['budget'][index]} ns not met, the flat slack at "
                                f"{worst_pin} is {-worst_margin:.3f} ns under the partition's own")

    for key in sorted(set(options.bounded) - used_bounds):
        failures.append(f"--bounded {key} names no budget of the configuration")

    # Ports that no budget of a mode names are listed, not judged.
    for mode in modes:
        budgeted = {port for group in groups if group["mode"] == mode
                    for _, port, _, _ in tables.get((mode, "slow", "partition"), [])
                    if any(fnmatch.fnmatchcase(port, pattern) for pattern in group["names"])}
        ports = sorted({port for _, port, _, _ in tables.get((mode, "slow", "partition"), [])} - budgeted)
        lines.append(f"{mode}: no budget for {', '.join(ports)}" if ports else f"{mode}: every port has a budget")
    lines.append("Slacks are the worst at each port's leaf pins (its loads, or its driver), without the clock "
                 "reconvergence credit of a path report.")
    lines.append("")
    lines.append(f"port_budgets: {len(groups)} budgets in {len(modes)} modes, {len(failures)} failures")
    report = "\n".join(lines)
    try:
        Path(options.report).write_text(report + "\n" + "".join(f"FAIL {failure}\n" for failure in failures))
    except OSError as error:
        stop(f"cannot write {options.report}: {error}")
    print(report)
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
