#!/usr/bin/env python3
"""All three loops adapting on an ideal source: the estimates must stay small and the gain unchanged."""

import math
import sys
import time

import numpy as np

import study_common as common
from study_common import gm
from modulator import ChannelModulator
from study_combiner import GAIN_SHIFT, OFFSET_SHIFT, TONE_FREQUENCY
from study_lms import LMS_SHIFT
import study_element

# Element loop step and its condition, as the element study sets them
ELEM_SHIFT = study_element.LONG["shift"]
ELEM_TONE = study_element.TONE
ELEM_NOISE = study_element.NOISE
ELEM_CYCLES = study_element.LONG["accept"]
ELEMENT_UNIT = study_element.ESTIMATE_UNIT

# Bounds over the whole run. Taps, offset and gain are largest magnitudes in their own units. The
# element bound is on the rms of each estimate set, a quarter of the rms that 1 % element errors give.
TAP_BOUND = 8192
OFFSET_BOUND = 16384
GAIN_BOUND = 16384
ELEMENT_BOUND = round(study_element.NULL_BOUND * 2 * study_element.LONG["mismatch"] * ELEMENT_UNIT)
GAIN_CHANGE_DB = 0.1

RECORD_EVERY = gm.COMBINER_WINDOW
LONG_EDGES = ELEM_CYCLES
SHORT_EDGES = 150000
FIT_SAMPLES = 4096

CONTROL_ADAPT = common.CONTROL_PN | common.CONTROL_ELEM | common.CONTROL_LMS | common.CONTROL_COMB


def run(job):
    """One seed with adaptation on or off. Returns the largest estimates and the output amplitude."""
    seed, adapt, edges, bad_sign, form = job
    source = ChannelModulator(seed, amplitude=ELEM_TONE, frequency=TONE_FREQUENCY, noise=ELEM_NOISE, mismatch=0.0,
                              pn_gain=0.0)
    largest = {"tap": 0, "offset": 0, "gain": 0, "element": 0}

    def watch(channel, edge):
        largest["tap"] = max(largest["tap"], max(abs(value) for value in channel.lms.taps))
        largest["offset"] = max(largest["offset"], abs(channel.combiner.offset))
        largest["gain"] = max(largest["gain"], abs(channel.combiner.gain))
        for estimates in (channel.correlator.est_a, channel.correlator.est_b):
            largest["element"] = max(largest["element"], common.rms(estimates))

    def patch(channel):
        if bad_sign:
            common.flip_lms(channel)
            common.flip_combiner(channel)
            common.flip_elements(channel)

    control = CONTROL_ADAPT if adapt else common.CONTROL_PN
    writes = [(-24, gm.ADDRESS_PN_SEED, common.pn_seed(seed)),
              (-16, gm.ADDRESS_STEP, common.step_word(ELEM_SHIFT, LMS_SHIFT, OFFSET_SHIFT, GAIN_SHIFT)),
              (-8, gm.ADDRESS_CONTROL, control)]
    channel = common.run_channel(source, edges, writes, RECORD_EVERY, watch, patch, form)
    outputs = np.array(channel.h3.outputs[-FIT_SAMPLES:], dtype=float) / (1 << 13)
    amplitude, _ = common.fit_sine(outputs, TONE_FREQUENCY)
    return largest, amplitude


def main(argv=None):
    parser = common.parser("Null study of the calibration loops on the reference model.", "null")
    arguments = parser.parse_args(argv)
    started = time.time()
    seeds = arguments.seeds
    edges = SHORT_EDGES if arguments.short else LONG_EDGES

    jobs = [(seed, adapt, edges, arguments.bad_sign, arguments.form) for seed in seeds for adapt in (True, False)]
    results = dict(zip(jobs, common.run_jobs(run, jobs, arguments.jobs)))

    bounds = {"tap": TAP_BOUND, "offset": OFFSET_BOUND, "gain": GAIN_BOUND, "element": ELEMENT_BOUND}
    lines = [
        "Source: ChannelModulator with no element errors, no PN leakage and no B errors, a tone of amplitude"
        " %.1f at %.1f MHz" % (ELEM_TONE, TONE_FREQUENCY / 1e6),
        "and %.1f level rms of input noise. PN on, adapt_elem, adapt_lms and adapt_comb set, elem_shift %d, lms_shift %d,"
        % (ELEM_NOISE, ELEM_SHIFT, LMS_SHIFT),
        "offset_shift %d, gain_shift %d, %d cycles. The reference run has the same source and PN with no adaptation."
        % (OFFSET_SHIFT, GAIN_SHIFT, edges),
        "",
        "%-6s %-10s %-10s %-10s %-10s %-12s %-12s %-10s" % ("seed", "|tap|", "|off|", "|gain|", "element",
                                                           "amplitude", "reference", "change dB"),
    ]
    if arguments.bad_sign:
        lines.insert(0, "The update signs of all three loops are flipped in this run.")
    misses = []
    for seed in seeds:
        largest, amplitude = results[(seed, True, edges, arguments.bad_sign, arguments.form)]
        _, reference = results[(seed, False, edges, arguments.bad_sign, arguments.form)]
        change = 20.0 * math.log10(amplitude / reference)
        lines.append("%-6d %-10d %-10d %-10d %-10.0f %-12.5f %-12.5f %+.4f" % (
            seed, largest["tap"], largest["offset"], largest["gain"], largest["element"], amplitude, reference, change))
        for name, bound in bounds.items():
            if largest[name] > bound:
                misses.append("seed %d: largest %s %.0f over %d" % (seed, name, largest[name], bound))
        if abs(change) > GAIN_CHANGE_DB:
            misses.append("seed %d: output gain changed by %+.3f dB" % (seed, change))
    lines += [
        "",
        "Largest values over the run, sampled every %d cycles, in estimate units: taps 2^-17 of a level, offset"
        % RECORD_EVERY,
        "2^-19, gain 2^-23. element: the largest rms of the A or B estimate set, LSB 2^-25. Amplitudes are fitted",
        "to the last %d output samples, in levels. Bounds: tap %d, offset %d, gain %d, element rms %d, output gain"
        % (FIT_SAMPLES, TAP_BOUND, OFFSET_BOUND, GAIN_BOUND, ELEMENT_BOUND),
        "%.1f dB." % GAIN_CHANGE_DB,
    ]
    verdict = "PASS" if not misses else "FAIL: " + "; ".join(misses)
    common.write_report(arguments, "null", started, lines, "acceptance (%d seeds): %s" % (len(seeds), verdict))
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
