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
    """Seeds on the channels of one block, with adaptation on or off. Returns the largest estimates and the
    output amplitude of each channel."""
    seeds, adapt, edges, bad_sign, form = job
    sources = [ChannelModulator(seed, amplitude=ELEM_TONE, frequency=TONE_FREQUENCY, noise=ELEM_NOISE, mismatch=0.0,
                                pn_gain=0.0) for seed in seeds]
    largest = [{"tap": 0, "offset": 0, "gain": 0, "element": 0} for _ in seeds]

    def watch(channels, edge):
        for channel, values in zip(channels, largest):
            values["tap"] = max(values["tap"], max(abs(value) for value in channel.lms.taps))
            values["offset"] = max(values["offset"], abs(channel.combiner.offset))
            values["gain"] = max(values["gain"], abs(channel.combiner.gain))
            for estimates in (channel.correlator.est_a, channel.correlator.est_b):
                values["element"] = max(values["element"], common.rms(estimates))

    def patch(channel):
        if bad_sign:
            common.flip_lms(channel)
            common.flip_combiner(channel)
            common.flip_elements(channel)

    # The PN enable bits of CONTROL follow the channel count
    pn_bits = ((1 << len(seeds)) - 1) << 4
    control = (CONTROL_ADAPT if adapt else 0) | pn_bits
    writes = [(-24, gm.ADDRESS_PN_SEED + 4 * index, common.pn_seed(seed)) for index, seed in enumerate(seeds)]
    writes += [(-16, gm.ADDRESS_STEP, common.step_word(ELEM_SHIFT, LMS_SHIFT, OFFSET_SHIFT, GAIN_SHIFT)),
               (-8, gm.ADDRESS_CONTROL, control)]
    channels = common.run_channels(sources, edges, writes, RECORD_EVERY, watch, patch, form)
    amplitudes = []
    for channel in channels:
        outputs = np.array(channel.h3.outputs[-FIT_SAMPLES:], dtype=float) / (1 << 13)
        amplitudes.append(common.fit_sine(outputs, TONE_FREQUENCY)[0])
    return list(zip(largest, amplitudes))


def main(argv=None):
    parser = common.parser("Null study of the calibration loops on the reference model.", "null")
    parser.add_argument("--channels", type=int, choices=(1, 3, 4), default=1,
                        help="channels of the block in each run, fed by that many seeds in order")
    arguments = parser.parse_args(argv)
    started = time.time()
    seeds = arguments.seeds
    edges = SHORT_EDGES if arguments.short else LONG_EDGES
    if len(seeds) % arguments.channels:
        parser.error("%d seeds do not fill blocks of %d channels" % (len(seeds), arguments.channels))

    # Each job is one block, with its seeds on channels 0 and up
    blocks = [tuple(seeds[start:start + arguments.channels]) for start in range(0, len(seeds), arguments.channels)]
    jobs = [(block, adapt, edges, arguments.bad_sign, arguments.form) for block in blocks for adapt in (True, False)]
    results = {}
    for (block, adapt, _, _, _), values in zip(jobs, common.run_jobs(run, jobs, arguments.jobs)):
        for seed, value in zip(block, values):
            results[(seed, adapt)] = value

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
    if arguments.channels > 1:
        lines.insert(0, "Each run is a block of %d channels, seeds %s on channels 0 and up, each channel with its own "
                     "PN seed." % (arguments.channels, " and ".join(", ".join(map(str, block)) for block in blocks)))
    if arguments.bad_sign:
        lines.insert(0, "The update signs of all three loops are flipped in this run.")
    misses = []
    for seed in seeds:
        largest, amplitude = results[(seed, True)]
        _, reference = results[(seed, False)]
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
