#!/usr/bin/env python3
"""Convergence of the LMS canceller taps to the source's PN leakage response."""

import sys
import time

import numpy as np

import study_common as common
from study_common import gm
from modulator import ChannelModulator

# Calibration setting and its acceptance
LMS_SHIFT = 22
QUIET_AMPLITUDE = 0.0
ACCEPT_CYCLES = 100000

RECORD_EVERY = 500
LONG_EDGES = 400000
LARGE_EDGES = 1000000
SHORT_EDGES = ACCEPT_CYCLES + 30000

SWEEP_SHIFTS = (18, 19, 20, 21, 22, 23)
LARGE_SHIFTS = (21, 22, 23)
LARGE_AMPLITUDE = 9.0
SMALL_AMPLITUDES = (0.3, 1.0)


def converge(job):
    """Run one seed at one shift and amplitude. Returns the tap errors against the edges."""
    seed, shift, amplitude, edges, bad_sign = job
    source = ChannelModulator(seed, amplitude=amplitude)
    target = common.leakage_taps(source.pn_gain, source.pn_delay, source.pn_filter, source.b_gain)
    errors = []

    def watch(channel, edge):
        errors.append((edge + 1, common.rms(np.array(channel.lms.taps) - target)))

    writes = [(-24, gm.ADDRESS_PN_SEED, common.pn_seed(seed)),
              (-16, gm.ADDRESS_STEP, common.step_word(lms_shift=shift)),
              (-8, gm.ADDRESS_CONTROL, common.CONTROL_PN | common.CONTROL_LMS)]
    common.run_channel(source, edges, writes, RECORD_EVERY, watch, common.flip_lms if bad_sign else None)
    return errors


def summary(errors, limit):
    """Cycles after which the error stays at or below `limit`, and the rms error of the last quarter."""
    values = np.array([error for _, error in errors])
    above = np.nonzero(values > limit)[0]
    if not len(above):
        reached = errors[0][0]
    elif above[-1] + 1 < len(errors):
        reached = errors[above[-1] + 1][0]
    else:
        reached = None
    return reached, common.rms(values[3 * len(values) // 4:])


def cycles_text(reached):
    return "never" if reached is None else "{:,}".format(reached)


def table(title, rows, seeds, true_rms, limit):
    lines = [title, ""]
    header = "%-10s %-8s" % ("lms_shift", "step") + "".join("  %-14s %-12s" % ("seed %d cycles" % seed, "error left")
                                                             for seed in seeds)
    lines.append(header)
    for shift, results in rows:
        text = "%-10d %-8d" % (shift, 1 << (23 - shift))
        for reached, left in results:
            text += "  %-14s %5.0f (%4.2f)" % (cycles_text(reached), left, left / true_rms)
        lines.append(text)
    lines.append("")
    lines.append("cycles: cycles from reset after which the rms tap error stays at or below %.0f, a quarter of the" % limit)
    lines.append("rms of the true taps. error left: rms tap error over the last quarter of the run, in tap units")
    lines.append("(2^-17 of a level), with its ratio to the rms of the true taps in parentheses.")
    return lines


def main(argv=None):
    parser = common.parser("Convergence of the LMS canceller taps on the reference model.", "lms")
    arguments = parser.parse_args(argv)
    started = time.time()
    seeds = arguments.seeds

    reference = ChannelModulator(0)
    target = common.leakage_taps(reference.pn_gain, reference.pn_delay, reference.pn_filter, reference.b_gain)
    true_rms = common.rms(target)
    limit = true_rms / 4
    lines = [
        "Source: ChannelModulator defaults (pn_gain %.2f, pn_filter %s, mismatch %.3f, noise %.2f), "
        "PN on, adapt_lms only." % (reference.pn_gain, reference.pn_filter, 0.003, reference.noise),
        "True taps (tap units, from the source's leakage path through the CIC):",
        "  " + " ".join("%.0f" % value for value in target),
        "rms of the true taps %.0f, a quarter of it %.0f" % (true_rms, limit),
        "",
    ]

    if arguments.short:
        jobs = [(seed, LMS_SHIFT, QUIET_AMPLITUDE, SHORT_EDGES, arguments.bad_sign) for seed in seeds]
        results = common.run_jobs(converge, jobs, arguments.jobs)
        rows = [(LMS_SHIFT, [summary(errors, limit) for errors in results])]
        lines += table("Input amplitude %.1f, %d cycles" % (QUIET_AMPLITUDE, SHORT_EDGES), rows, seeds, true_rms, limit)
        misses = [seed for seed, (reached, _) in zip(seeds, rows[0][1]) if reached is None or reached > ACCEPT_CYCLES]
        verdict = "PASS" if not misses else "FAIL: seeds %s are not within a quarter by %d cycles" % (
            " ".join(str(seed) for seed in misses), ACCEPT_CYCLES)
        if arguments.bad_sign:
            lines.insert(0, "The tap update sign is flipped in this run.")
        common.write_report(arguments, "lms", started, lines, "acceptance (lms_shift %d, %d cycles, %d seeds): %s" % (
            LMS_SHIFT, ACCEPT_CYCLES, len(seeds), verdict))
        return 0 if not misses else 1

    jobs = [(seed, shift, QUIET_AMPLITUDE, LONG_EDGES, arguments.bad_sign) for shift in SWEEP_SHIFTS for seed in seeds]
    jobs += [(seed, shift, LARGE_AMPLITUDE, LARGE_EDGES, arguments.bad_sign) for shift in LARGE_SHIFTS for seed in seeds]
    jobs += [(seed, LMS_SHIFT, amplitude, LONG_EDGES, arguments.bad_sign) for amplitude in SMALL_AMPLITUDES
             for seed in seeds]
    results = dict(zip(jobs, common.run_jobs(converge, jobs, arguments.jobs)))

    def rows_for(amplitude, shifts, edges):
        return [(shift, [summary(results[(seed, shift, amplitude, edges, arguments.bad_sign)], limit) for seed in seeds])
                for shift in shifts]

    lines += table("Input amplitude %.1f, %d cycles" % (QUIET_AMPLITUDE, LONG_EDGES),
                   rows_for(QUIET_AMPLITUDE, SWEEP_SHIFTS, LONG_EDGES), seeds, true_rms, limit)
    lines.append("")
    lines += table("Input amplitude %.1f (tone at 2.5 MHz), %d cycles" % (LARGE_AMPLITUDE, LARGE_EDGES),
                   rows_for(LARGE_AMPLITUDE, LARGE_SHIFTS, LARGE_EDGES), seeds, true_rms, limit)
    for amplitude in SMALL_AMPLITUDES:
        lines.append("")
        lines += table("Input amplitude %.1f (tone at 2.5 MHz), %d cycles" % (amplitude, LONG_EDGES),
                       rows_for(amplitude, (LMS_SHIFT,), LONG_EDGES), seeds, true_rms, limit)

    lines.append("")
    lines.append("rms tap error against cycles, input amplitude %.1f, lms_shift %d:" % (QUIET_AMPLITUDE, LMS_SHIFT))
    for seed in seeds:
        errors = results[(seed, LMS_SHIFT, QUIET_AMPLITUDE, LONG_EDGES, arguments.bad_sign)]
        marks = errors[9::20][:12]
        lines.append("  seed %d: " % seed + " ".join("%d:%.0f" % (cycles // 1000, error) for cycles, error in marks)
                     + "  (thousands of cycles: error)")

    quiet = rows_for(QUIET_AMPLITUDE, (LMS_SHIFT,), LONG_EDGES)[0][1]
    misses = [seed for seed, (reached, _) in zip(seeds, quiet) if reached is None or reached > ACCEPT_CYCLES]
    verdict = "PASS" if not misses else "FAIL: seeds %s" % " ".join(str(seed) for seed in misses)
    common.write_report(arguments, "lms", started, lines, "acceptance (lms_shift %d, %d cycles, %d seeds): %s" % (
        LMS_SHIFT, ACCEPT_CYCLES, len(seeds), verdict))
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
