#!/usr/bin/env python3
"""Convergence of the interleave combiner's offset and gain to the source's B errors."""

import random
import sys
import time

import numpy as np

import study_common as common
from study_common import gm

# Calibration setting and its acceptance
OFFSET_SHIFT = 7
GAIN_SHIFT = 7
TONE_AMPLITUDE = 9.0
TONE_FREQUENCY = 2.5e6
ACCEPT_CYCLES = 400000

CHOSEN = (OFFSET_SHIFT, GAIN_SHIFT)
RECORD_EVERY = gm.COMBINER_WINDOW
LONG_EDGES = 1000000
SHORT_EDGES = ACCEPT_CYCLES + 50000

SWEEP_SHIFTS = (5, 6, 7, 8, 9)
SMALL_AMPLITUDES = (0.0, 3.0)


def injected(seed):
    """B offset (levels) and gain error of a seed, each with a random sign."""
    draw = random.Random(1000 + seed)
    offset = draw.choice((-1, 1)) * draw.uniform(0.05, 0.2)
    gain = draw.choice((-1, 1)) * draw.uniform(0.005, 0.02)
    return offset, gain


def targets(seed):
    """Estimates that match B to A exactly, in estimate units.

    B is corrected as (x - off) * (1 + gain), so off is the B offset and
    1 + gain is the inverse of the B gain.
    """
    offset, gain = injected(seed)
    return offset * common.OFFSET_UNIT, (1.0 / (1.0 + gain) - 1.0) * common.GAIN_UNIT


def converge(job):
    """Run one seed at one shift and amplitude. Returns (cycles, offset error, gain error) records."""
    seed, shifts, amplitude, edges, bad_sign = job
    offset, gain = injected(seed)
    source = common.zero_mean_source(seed, amplitude=amplitude, frequency=TONE_FREQUENCY, b_offset=offset, b_gain=gain)
    offset_target, gain_target = targets(seed)
    records = []

    def watch(channel, edge):
        combiner = channel.combiner
        records.append((edge + 1, combiner.offset - offset_target, combiner.gain - gain_target))

    writes = [(-16, gm.ADDRESS_STEP, common.step_word(offset_shift=shifts[0], gain_shift=shifts[1])),
              (-8, gm.ADDRESS_CONTROL, common.CONTROL_COMB)]
    common.run_channel(source, edges, writes, RECORD_EVERY, watch, common.flip_combiner if bad_sign else None)
    return records


def summary(records, column, limit):
    """Cycles after which the error stays within `limit`, and the rms error of the last quarter."""
    values = np.array([abs(record[column]) for record in records])
    above = np.nonzero(values > limit)[0]
    if not len(above):
        reached = records[0][0]
    elif above[-1] + 1 < len(records):
        reached = records[above[-1] + 1][0]
    else:
        reached = None
    return reached, common.rms(values[3 * len(values) // 4:])


def cycles_text(reached):
    return "never" if reached is None else "{:,}".format(reached)


def seed_results(records, seed):
    offset_target, gain_target = targets(seed)
    return (summary(records, 1, abs(offset_target) / 4), summary(records, 2, abs(gain_target) / 4))


def table(title, rows, seeds):
    lines = [title, ""]
    header = "%-7s %-11s" % ("shifts", "steps")
    for seed in seeds:
        header += "  %-23s" % ("seed %d offset" % seed) + "  %-23s" % ("seed %d gain" % seed)
    lines.append(header)
    for shifts, results in rows:
        text = "%-7s %-11s" % ("%d, %d" % shifts, "%d, %d" % (1 << (15 - shifts[0]), 1 << (15 - shifts[1])))
        for (offset_reached, offset_left), (gain_reached, gain_left) in results:
            text += "  %-9s %6.0f        " % (cycles_text(offset_reached), offset_left)
            text += "  %-9s %6.0f        " % (cycles_text(gain_reached), gain_left)
        lines.append(text.rstrip())
    return lines


def relative_table(title, rows, seeds):
    lines = [title, ""]
    lines.append("%-7s" % "shifts" + "".join("  %-22s" % ("seed %d off, gain" % seed) for seed in seeds))
    for shifts, results in rows:
        text = "%-7s" % ("%d, %d" % shifts)
        for seed, ((_, offset_left), (_, gain_left)) in zip(seeds, results):
            offset_target, gain_target = targets(seed)
            text += "  %-22s" % ("%.3f, %.3f" % (offset_left / abs(offset_target), gain_left / abs(gain_target)))
        lines.append(text.rstrip())
    return lines


def legend():
    return [
        "",
        "shifts: offset_shift, gain_shift. steps: their estimate changes per 256-cycle window.",
        "Each cell gives the cycles from reset after which the error stays within a quarter of the target,",
        "and the rms error over the last quarter of the run, in estimate units (offset 2^-19 of a level,",
        "gain 2^-23).",
    ]


def main(argv=None):
    parser = common.parser("Convergence of the interleave combiner on the reference model.", "combiner")
    arguments = parser.parse_args(argv)
    started = time.time()
    seeds = arguments.seeds

    lines = [
        "Source: ChannelModulator defaults with element errors made zero-mean per modulator, a tone at %.1f MHz,"
        % (TONE_FREQUENCY / 1e6),
        "PN off, adapt_comb only. Injected B errors and the estimates that cancel them (estimate units):",
    ]
    for seed in seeds:
        offset, gain = injected(seed)
        offset_target, gain_target = targets(seed)
        lines.append("  seed %d: b_offset %+.4f level, b_gain %+.5f; off target %+.0f, gain target %+.0f"
                     % (seed, offset, gain, offset_target, gain_target))
    lines.append("")
    if arguments.bad_sign:
        lines.insert(0, "The offset and gain update signs are flipped in this run.")

    if arguments.short:
        jobs = [(seed, CHOSEN, TONE_AMPLITUDE, SHORT_EDGES, arguments.bad_sign) for seed in seeds]
        results = [seed_results(records, seed) for records, seed in zip(common.run_jobs(converge, jobs, arguments.jobs),
                                                                         seeds)]
        lines += table("Tone amplitude %.1f, %d cycles" % (TONE_AMPLITUDE, SHORT_EDGES),
                       [(CHOSEN, results)], seeds)
        lines += legend()
        misses = check(results, seeds)
    else:
        sweep_shifts = [(shift, shift) for shift in SWEEP_SHIFTS]
        jobs = [(seed, shifts, TONE_AMPLITUDE, LONG_EDGES, arguments.bad_sign) for shifts in sweep_shifts + [CHOSEN]
                for seed in seeds]
        jobs += [(seed, CHOSEN, amplitude, LONG_EDGES, arguments.bad_sign) for amplitude in SMALL_AMPLITUDES
                 for seed in seeds]
        jobs = list(dict.fromkeys(jobs))
        records = dict(zip(jobs, common.run_jobs(converge, jobs, arguments.jobs)))

        def rows_for(amplitude, shifts):
            return [(shift, [seed_results(records[(seed, shift, amplitude, LONG_EDGES, arguments.bad_sign)], seed)
                             for seed in seeds]) for shift in shifts]

        sweep = rows_for(TONE_AMPLITUDE, sweep_shifts)
        lines += table("Tone amplitude %.1f, %d cycles" % (TONE_AMPLITUDE, LONG_EDGES), sweep, seeds)
        lines += legend()
        lines.append("")
        lines += relative_table("Error left as a fraction of the target, tone amplitude %.1f" % TONE_AMPLITUDE,
                                sweep, seeds)
        for amplitude in SMALL_AMPLITUDES:
            lines.append("")
            lines += table("Tone amplitude %.1f, %d cycles" % (amplitude, LONG_EDGES),
                           rows_for(amplitude, (CHOSEN,)), seeds)
        lines.append("")
        lines += table("Chosen shifts, tone amplitude %.1f, %d cycles" % (TONE_AMPLITUDE, LONG_EDGES),
                       rows_for(TONE_AMPLITUDE, (CHOSEN,)), seeds)
        misses = check(rows_for(TONE_AMPLITUDE, (CHOSEN,))[0][1], seeds)

    verdict = "PASS" if not misses else "FAIL: " + "; ".join(misses)
    common.write_report(arguments, "combiner", started, lines,
                        "acceptance (offset_shift %d, gain_shift %d, tone amplitude %.1f, %d cycles, %d seeds): %s"
                        % (OFFSET_SHIFT, GAIN_SHIFT, TONE_AMPLITUDE, ACCEPT_CYCLES, len(seeds), verdict))
    return 0 if not misses else 1


def check(results, seeds):
    misses = []
    for seed, ((offset_reached, _), (gain_reached, _)) in zip(seeds, results):
        for name, reached in (("offset", offset_reached), ("gain", gain_reached)):
            if reached is None or reached > ACCEPT_CYCLES:
                misses.append("seed %d %s not within a quarter by %d cycles" % (seed, name, ACCEPT_CYCLES))
    return misses


if __name__ == "__main__":
    sys.exit(main())
