#!/usr/bin/env python3
"""Convergence of the element estimates on one channel of the reference model."""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gaibandha_model as gm  # noqa: E402
import modulator  # noqa: E402
from modulator import mod_sel_word  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
ESTIMATE_UNIT = 1 << 25
QUARTER = 0.25

# Operating condition
TONE = 9.0
FREQUENCY = 2.5e6
NOISE = 1.0

LONG = {"seeds": (1, 2, 3), "null_seeds": (4,), "mismatch": 0.01, "cycles": 6_000_000, "points": 60,
        "shifts": (4, 5, 6, 7), "shift": 6, "accept": 4_000_000}
# Three times the element error settles about eight times faster at a step eight times larger (three
# shifts fewer), with nearly the same error ratio
SHORT = {"seeds": (1, 2, 3), "null_seeds": (4,), "mismatch": 0.03, "cycles": 750_000, "points": 30,
         "shifts": (3,), "shift": 3, "accept": 500_000}
NULL_BOUND = 0.25

# Capture and adapt_elem, with PN off
CONTROL_ELEMENTS = 0x101


def source_of(seed, mismatch, tone, noise):
    return modulator.ChannelModulator(seed, amplitude=tone, frequency=FREQUENCY, noise=noise, mismatch=mismatch)


def targets(source):
    """Estimates that make a corrected sample equal the DAC level, A then B (estimate LSB)."""
    result = []
    for errors in (source.mismatch_a, source.mismatch_b):
        mean = sum(errors) / len(errors)
        result.append(np.array([-2.0 * ESTIMATE_UNIT * (error - mean) for error in errors]))
    return result


def stimulus(seed, mismatch, cycles, tone=TONE, noise=NOISE):
    """Select masks of samples 0 to 3 at every edge, with PN off."""
    source = source_of(seed, mismatch, tone, noise)
    masks = np.zeros((cycles, 4), dtype=np.int64)
    history = []
    for edge in range(cycles):
        masks[edge] = source.select(edge, history)
        history.append(0)
    return masks, targets(source)


# Fast path

class FastCorrelator:
    """The correlator's estimate path for several runs at once, edge by edge.

    It keeps the registers of ElementCorrelator that the estimates depend on
    and skips x, which nothing here reads. check_fast_path() holds it to the
    model class.
    """

    def __init__(self, shifts, sign=1, form=gm.REMAINDER):
        runs = len(shifts)
        self.form = form
        self.shift = np.array(shifts, dtype=np.int64)[:, None]
        self.shift_register = np.zeros((runs, 1), dtype=np.int64)
        self.remainder = np.zeros((runs, 2), dtype=np.int64)
        self.half = (1 << self.shift) >> 1
        self.sign = sign
        self.est = np.zeros((runs, 2, gm.ELEMENTS), dtype=np.int64)
        self.e1 = np.zeros((runs, 4), dtype=np.int64)
        self.e1_code = np.zeros((runs, 4), dtype=np.int64)
        self.e2 = np.zeros((runs, 4), dtype=np.int64)
        self.e2_code = np.zeros((runs, 4), dtype=np.int64)
        self.u1_code = np.zeros((runs, 4), dtype=np.int64)
        self.u1_applied = np.zeros((runs, 4), dtype=np.int64)
        self.u1_previous = np.zeros((runs, 4), dtype=np.int64)
        self.u2 = np.zeros((runs, 4), dtype=np.int64)
        self.u3 = np.zeros((runs, 2, 4), dtype=np.int64)
        self.held = np.zeros((runs, 2), dtype=np.int64)
        zero = np.zeros((runs, 4), dtype=np.int64)
        self.instrument = [(zero, zero)] * gm.INSTRUMENT_STAGES
        self.elements = np.arange(gm.ELEMENTS, dtype=np.int64)
        self.table_of_sample = np.array([0, 1, 0, 1])
        self.rounding = 1 << (gm.ESTIMATE_SHIFT - 1)

    def bits(self, masks):
        return (masks[..., None] >> self.elements) & 1

    def step(self, select, code, adapt):
        # E1 and E2, as whole sums
        e1 = (self.bits(select) * self.est[:, self.table_of_sample, :]).sum(axis=-1)
        applied = (self.e2 + self.rounding) >> gm.ESTIMATE_SHIFT

        # U2
        now = self.u1_applied
        before = self.u1_previous
        two_back = np.stack((before[:, 2], before[:, 3], now[:, 0], now[:, 1]), axis=1)
        error = 512 * self.u1_code - 2 * two_back + before
        error = np.clip(error, -(1 << (gm.ERROR_BITS - 1)), (1 << (gm.ERROR_BITS - 1)) - 1)
        if self.form == gm.REMAINDER:
            u2 = np.empty_like(error)
            mask = (1 << self.shift_register[:, 0]) - 1
            for m in (0, 1):
                for k in (m, m + 2):
                    value = error[:, k] + self.remainder[:, m]
                    u2[:, k] = np.minimum(value >> self.shift_register[:, 0], (1 << 14) - 1)
                    self.remainder[:, m] = value & mask
            self.shift_register = self.shift
        else:
            u2 = (error + self.half) >> self.shift

        # U3
        counts = self.instrument[gm.INSTRUMENT_STAGES - 2][1]
        u3 = np.empty_like(self.u3)
        for m in (0, 1):
            for pattern in range(4):
                u3[:, m, pattern] = (self.u2[:, m] * (gm.ELEMENTS * (pattern & 1) - counts[:, m]) +
                                     self.u2[:, m + 2] * (gm.ELEMENTS * (pattern >> 1) - counts[:, m + 2]))

        # Estimate update
        if adapt:
            selects = self.instrument[gm.INSTRUMENT_STAGES - 1][0]
            bits = self.bits(selects)
            for m in (0, 1):
                pattern = bits[:, m, :] | (bits[:, m + 2, :] << 1)
                step = np.take_along_axis(self.u3[:, m, :], pattern, axis=1)
                self.est[:, m, :] = np.clip(self.est[:, m, :] + self.sign * step, -(1 << 23), (1 << 23) - 1)

        newest = np.column_stack((self.held, select[:, 0], select[:, 1]))
        counts_newest = self.bits(newest).sum(axis=-1)
        self.instrument = [(newest, counts_newest)] + self.instrument[:-1]
        self.held = select[:, 2:4].copy()

        self.u3 = u3
        self.u2 = u2
        self.u1_previous = self.u1_applied
        self.u1_applied = applied
        self.u1_code = self.e2_code
        self.e2 = self.e1
        self.e2_code = self.e1_code
        self.e1 = e1
        self.e1_code = code


def run_fast(masks, shifts, edges, checkpoints, sign=1, adapt=True, every_edge=False, form=gm.REMAINDER):
    """Run one stimulus per run (masks: runs x edges x 4). Returns estimates at the checkpoints."""
    fast = FastCorrelator(shifts, sign, form)
    runs = masks.shape[0]
    decode_select = np.zeros((runs, 4), dtype=np.int64)
    decode_code = np.zeros((runs, 4), dtype=np.int64)
    capture = np.zeros((runs, 4), dtype=np.int64)
    wanted = set(checkpoints)
    seen = {}
    for edge in range(edges):
        fast.step(decode_select, decode_code, adapt)
        decode_select = capture
        decode_code = 2 * fast.bits(capture).sum(axis=-1) - gm.ELEMENTS
        capture = masks[:, edge, :]
        if every_edge or edge + 1 in wanted:
            seen[edge + 1] = fast.est.copy()
    return seen


def check_fast_path(edges=3000, shifts=(0, 3), form=gm.REMAINDER):
    """Hold the fast path to CalChannel, estimate by estimate, after every edge."""
    masks, _ = stimulus(7, 0.03, edges)
    for shift in shifts:
        config = gm.Config(gm.CONTROL_RESET, (gm.STEP_RESET & ~0xF) | shift)
        channel = gm.CalChannel(form)
        model = []
        for edge in range(edges):
            channel.step(edge, tuple(int(value) for value in masks[edge]), config, 0, gm.SEED_RESET)
            model.append((list(channel.correlator.est_a), list(channel.correlator.est_b)))
        fast = run_fast(masks[None], [shift], edges, (), every_edge=True, form=form)
        moved = 0
        for edge in range(edges):
            ours = fast[edge + 1][0]
            if [list(ours[0]), list(ours[1])] != [model[edge][0], model[edge][1]]:
                return "the fast path differs from the model after edge %d at elem_shift %d" % (edge, shift)
            moved += any(model[edge][0]) or any(model[edge][1])
        if moved < edges // 2:
            return "the estimates of the check run hardly moved (%d of %d edges)" % (moved, edges)
    return None


def check_block(channels, seeds, mismatch, shifts, edges=3000, form=gm.REMAINDER):
    """Hold the fast path to every channel of the block model at `channels`, each fed by a seed of its own."""
    stimuli = np.stack([stimulus(seed, mismatch, edges)[0] for seed in seeds])
    for shift in shifts:
        model = gm.GaibandhaCal(channels, form)
        if not (model.write(gm.ADDRESS_STEP, (gm.STEP_RESET & ~0xF) | shift)
                and model.write(gm.ADDRESS_CONTROL, CONTROL_ELEMENTS)):
            return "the block model refused a write of STEP or CONTROL"
        fast = run_fast(stimuli, [shift] * channels, edges, (), every_edge=True, form=form)
        for edge in range(edges):
            model.step(mod_sel_word([tuple(int(value) for value in stimuli[channel, edge]) for channel in range(channels)]))
            for channel, unit in enumerate(model.channels):
                ours = fast[edge + 1][channel]
                if [list(ours[0]), list(ours[1])] != [unit.correlator.est_a, unit.correlator.est_b]:
                    return "channel %d of the block model differs from the fast path after edge %d at elem_shift %d" % (
                        channel, edge, shift)
        if not all(any(unit.correlator.est_a) and any(unit.correlator.est_b) for unit in model.channels):
            return "an estimate set of the block model did not move at elem_shift %d" % shift
    return None


# Study

def error_ratio(estimates, target):
    """rms error of one estimate set over the rms of its target."""
    return float(np.sqrt(np.mean((estimates - target) ** 2)) / np.sqrt(np.mean(target ** 2)))


def settle_point(points, ratios):
    """First checkpoint from which the ratio stays at or under a quarter, or None."""
    result = None
    for point, ratio in zip(points, ratios):
        if ratio <= QUARTER:
            if result is None:
                result = point
        else:
            result = None
    return result


_commit = None


def commit():
    """Commit of the checkout, taken at the first call so that a long run names the code it started on."""
    global _commit
    if _commit is None:
        _commit = commit_now()
    return _commit


def commit_now():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "model"], cwd=ROOT, capture_output=True,
                                 text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    changed = [line[3:] for line in changed if line.strip()]
    if changed:
        return "%s with uncommitted changes to %s" % (head, ", ".join(changed))
    return head


def study_seed(arguments):
    """Source and fast runs of one seed. Returns the error ratios (or rms estimates) at the checkpoints."""
    seed, mismatch, cycles, shifts, points, sign, tone, noise, form = arguments
    masks, target = stimulus(seed, mismatch, cycles, tone, noise)
    seen = run_fast(np.repeat(masks[None], len(shifts), axis=0), shifts, cycles, points, sign, form=form)
    if mismatch:
        return [[[error_ratio(seen[point][index, m], target[m]) for point in points] for m in (0, 1)]
                for index in range(len(shifts))]
    return [[[float(np.sqrt(np.mean(seen[point][index, m] ** 2.0))) for point in points] for m in (0, 1)]
            for index in range(len(shifts))]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Element estimate convergence on the reference model.")
    parser.add_argument("--short", action="store_true", help="the short form, for CI")
    parser.add_argument("--bad-sign", action="store_true", help="flip the sign of the update")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "study", "element"),
                        help="folder of the report of the long form")
    parser.add_argument("--processes", type=int, default=4, help="processes at most (4 or fewer)")
    parser.add_argument("--form", choices=(gm.REMAINDER, gm.ROUNDED), default=gm.REMAINDER,
                        help="element update form (the derivative's remainder form, or the released rounding)")
    parser.add_argument("--channels", type=int, choices=(1, 3, 4), default=1,
                        help="channel count of the block model that the fast path is held to, its channels fed "
                             "by the first seeds of the study")
    explore = parser.add_argument_group("exploratory runs", "figures only, with no acceptance verdict")
    explore.add_argument("--explore", action="store_true", help="use the settings below")
    explore.add_argument("--tone", type=float, default=TONE, help="tone amplitude in levels")
    explore.add_argument("--noise", type=float, default=NOISE, help="input noise in levels rms")
    explore.add_argument("--shifts", type=int, nargs="+", help="elem_shift values")
    explore.add_argument("--cycles", type=int, help="cycles per run")
    explore.add_argument("--seeds", type=int, nargs="+", help="source seeds")
    args = parser.parse_args(argv)
    form = dict(SHORT if args.short else LONG)
    if args.explore:
        form["shifts"] = tuple(args.shifts or form["shifts"])
        form["shift"] = form["shifts"][0]
        form["cycles"] = args.cycles or form["cycles"]
        form["seeds"] = tuple(args.seeds or form["seeds"])
        form["null_seeds"] = ()
        form["points"] = max(1, form["cycles"] // 100_000)
    elif (args.tone, args.noise) != (TONE, NOISE) or args.shifts or args.cycles or args.seeds:
        parser.error("condition, shifts, cycles and seeds can be changed only with --explore")
    sign = -1 if args.bad_sign else 1
    started = time.time()
    commit()
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    problem = check_fast_path(form=args.form)
    if problem:
        say("FAIL fast path: " + problem)
        return 1
    say("%s form: fast path equals CalChannel after each of 3000 edges at elem_shift 0 and 3" % args.form)
    if args.channels > 1:
        seeds = (form["seeds"] + form["null_seeds"])[:args.channels]
        if len(seeds) < args.channels:
            parser.error("%d channels need as many seeds" % args.channels)
        problem = check_block(args.channels, seeds, form["mismatch"], (0, form["shift"]), form=args.form)
        if problem:
            say("FAIL block model: " + problem)
            return 1
        say("%s form at %d channels: every channel of the block model, fed by seeds %s, equals the fast path after "
            "each of 3000 edges at elem_shift 0 and %d" % (args.form, args.channels, ", ".join(map(str, seeds)),
                                                          form["shift"]))

    cycles = form["cycles"]
    mismatch = form["mismatch"]
    shifts = form["shifts"]
    chosen = form["shift"]
    step = cycles // form["points"]
    points = [step * index for index in range(1, form["points"] + 1)]
    jobs = [(seed, mismatch, cycles, shifts, points, sign, args.tone, args.noise, args.form) for seed in form["seeds"]]
    jobs += [(seed, 0.0, cycles, (chosen,), points, sign, args.tone, args.noise, args.form)
             for seed in form["null_seeds"]]
    with multiprocessing.Pool(max(1, min(args.processes, 4, len(jobs)))) as pool:
        results = pool.map(study_seed, jobs, chunksize=1)

    say("operating condition: tone %.1f levels at %.1f MHz, noise %.2f level rms, element error sigma %.1f %%, "
        "PN off, %d cycles" % (args.tone, FREQUENCY / 1e6, args.noise, 100 * mismatch, cycles))
    bound = NULL_BOUND * 2.0 * ESTIMATE_UNIT * mismatch
    if not args.explore:
        say("acceptance at elem_shift %d: error at most a quarter from cycle %d on, perfect DAC rms estimate "
            "at most %.0f LSB" % (chosen, form["accept"], bound))
    say()
    say("%-5s %-6s %-4s %-20s %-12s %s" % ("seed", "shift", "set", "cycles to a quarter", "error left", "error at end"))
    failed = []
    summary = {}
    for seed, ratios_by_shift in zip(form["seeds"], results):
        for shift, ratios_by_set in zip(shifts, ratios_by_shift):
            for name, ratios in zip("AB", ratios_by_set):
                settled = settle_point(points, ratios)
                left = float(np.mean(ratios[3 * len(ratios) // 4:]))
                summary.setdefault(shift, []).append((settled, left))
                say("%-5d %-6d %-4s %-20s %-12.3f %.3f" % (seed, shift, name, settled if settled else "not reached",
                                                           left, ratios[-1]))
                if not args.explore and shift == chosen and (settled is None or settled > form["accept"]):
                    failed.append("seed %d, set %s: %s" % (
                        seed, name, "never stays at a quarter" if settled is None else
                        "at a quarter only from cycle %d" % settled))

    say()
    say("%-6s %-28s %s" % ("shift", "cycles to a quarter, worst", "error left, worst"))
    for shift in shifts:
        entries = summary[shift]
        worst = None if any(settled is None for settled, _ in entries) else max(settled for settled, _ in entries)
        say("%-6d %-28s %.3f" % (shift, worst if worst else "not reached", max(left for _, left in entries)))

    for seed, rms_by_shift in zip(form["null_seeds"], results[len(form["seeds"]):]):
        worst = max(max(values) for values in rms_by_shift[0])
        say()
        say("perfect DAC, seed %d, shift %d: largest rms estimate %.0f LSB (%.3f of the bound), bound %.0f LSB" % (
            seed, chosen, worst, worst / bound, bound))
        if worst > bound:
            failed.append("perfect DAC, seed %d: rms estimate %.0f LSB over %.0f" % (seed, worst, bound))

    say()
    for text in failed:
        say("FAIL " + text)
    if args.explore:
        say("exploratory run, no verdict, %.0f s" % (time.time() - started))
    else:
        say("%s in %.0f s" % ("FAIL" if failed else "PASS", time.time() - started))

    if not args.short:
        os.makedirs(args.out, exist_ok=True)
        path = os.path.join(args.out, "explore.txt" if args.explore else "report.txt")
        with open(path, "w") as handle:
            handle.write("command: python3 %s\n" % " ".join(
                ["model/study_element.py"] + list(argv if argv is not None else sys.argv[1:])))
            handle.write("commit: %s\n" % commit())
            handle.write("element update form: %s\n" % args.form)
            handle.write("channels of the block model: %d\n" % args.channels)
            handle.write("seeds: %s, perfect DAC seeds: %s\n" % (
                ", ".join(str(seed) for seed in form["seeds"]),
                ", ".join(str(seed) for seed in form["null_seeds"]) or "none"))
            handle.write("\n".join(lines) + "\n")
        print("report written to " + path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
