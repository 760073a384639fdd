"""Shared parts of the calibration studies: channel runs, targets, reports and options."""

import argparse
import multiprocessing
import os
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gaibandha_model as gm  # noqa: E402
from modulator import ChannelModulator, mod_sel_word  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

CONTROL_CAPTURE = 0x001
CONTROL_PN = 0x010
CONTROL_ELEM = 0x100
CONTROL_LMS = 0x200
CONTROL_COMB = 0x400

OUTPUT_RATE = 20e6
TAP_UNIT = 1 << 17
OFFSET_UNIT = 1 << 19
GAIN_UNIT = 1 << 23


def step_word(elem_shift=8, lms_shift=12, offset_shift=8, gain_shift=8):
    return elem_shift | (lms_shift << 8) | (offset_shift << 16) | (gain_shift << 24)


def pn_seed(seed):
    """A nonzero LFSR seed for a study seed."""
    return (0x400001 + 7919 * seed) & gm.LFSR_MASK or 1


def rms(values):
    values = np.asarray(values, dtype=float)
    return float(np.sqrt(np.mean(values * values)))


# Sources

def zero_mean_source(seed, mismatch=0.003, **options):
    """Source whose element errors of each modulator add to zero.

    The mean element error of a modulator scales its output like a gain, so
    it is removed here to leave the combiner only the injected B errors.
    """
    source = ChannelModulator(seed, mismatch=mismatch, **options)
    for modulator in (source.modulator_a, source.modulator_b):
        errors = [weight - 1.0 for weight in modulator.dac.weights]
        mean = sum(errors) / len(errors)
        modulator.dac.weights = [1.0 + error - mean for error in errors]
    return source


class Recorder:
    """Stands in for one modulator and keeps the values it is given."""

    def __init__(self):
        self.values = []

    def sample(self, value):
        self.values.append(value)
        return 0


def leakage_taps(pn_gain=0.15, pn_delay=0, pn_filter=(0.6, 0.3, 0.1), b_gain=0.0):
    """LMS taps that cancel the source's PN leakage exactly, in tap units.

    A source with no tone, noise or mismatch is run twice through its own
    leakage path, once with every PN bit low and once with one bit high, and
    the difference of the modulator inputs is taken through the CIC. The
    modulators themselves pass their input with unit gain and add only their
    quantization error, so the CIC of the input difference is the response
    of d(n) to that bit. Sample i of the source reaches d(n) through CIC tap
    j when i = 4(n - 10) + 3 - j, and tap k of the canceller weighs the PN
    bit after edge n - 11 - k.
    """
    bit_edge = 40
    edges = bit_edge + 40
    responses = []
    for history in ([0] * edges, [0] * bit_edge + [1] + [0] * (edges - bit_edge - 1)):
        source = ChannelModulator(0, amplitude=0.0, noise=0.0, mismatch=0.0, pn_gain=pn_gain,
                                  pn_delay=pn_delay, pn_filter=pn_filter, b_gain=b_gain)
        source.modulator_a = Recorder()
        source.modulator_b = Recorder()
        samples = []
        for edge in range(edges):
            source.select(edge, history)
        a_values = source.modulator_a.values
        b_values = source.modulator_b.values
        for edge in range(edges):
            samples += [a_values[2 * edge], b_values[2 * edge], a_values[2 * edge + 1], b_values[2 * edge + 1]]
        responses.append(np.array(samples))

    # The bit goes from -1 to +1, so the response to P is half the difference
    change = (responses[1] - responses[0]) / 2.0
    taps = []
    for k in range(gm.LMS_TAPS):
        n = bit_edge + 11 + k
        total = sum(h * change[4 * (n - 10) + 3 - j] for j, h in enumerate(gm.CIC_TAPS))
        taps.append(total / 256.0 * TAP_UNIT)
    return np.array(taps)


# Channel runs

def run_channels(sources, edges, writes, every=0, watch=None, patch=None, form=gm.REMAINDER):
    """A block of len(sources) channels, channel c fed by sources[c].

    `writes` holds (edge, address, data) and an edge below zero writes before
    the core leaves reset. `watch(channels, edge)` is called after every
    `every`-th edge. `patch(channel)` may change each channel before the run.
    Returns the channels.
    """
    model = gm.GaibandhaCal(len(sources), form)
    for edge, address, data in sorted(writes, key=lambda item: item[0]):
        if edge < 0 and not model.write(address, data):
            raise RuntimeError("write to 0x%03x refused" % address)
    channels = model.channels
    if patch is not None:
        for channel in channels:
            patch(channel)
    later = {}
    for edge, address, data in writes:
        if edge >= 0:
            later.setdefault(edge, []).append((address, data))
    histories = [[] for _ in sources]
    for edge in range(edges):
        pn = model.step(mod_sel_word([source.select(edge, history) for source, history in zip(sources, histories)]))
        for index, history in enumerate(histories):
            history.append((pn >> index) & 1)
        for address, data in later.get(edge, ()):
            if not model.write(address, data):
                raise RuntimeError("write to 0x%03x refused" % address)
        if every and (edge + 1) % every == 0:
            watch(channels, edge)
    return channels


def run_channel(source, edges, writes, every=0, watch=None, patch=None, form=gm.REMAINDER):
    """One channel of the block fed by `source`, as run_channels runs it. Returns the channel."""
    watch_one = None if watch is None else lambda channels, edge: watch(channels[0], edge)
    return run_channels([source], edges, writes, every, watch_one, patch, form)[0]


# Flipped update signs, for the negative runs of the studies

def mirror(old, new):
    return [gm.sat(2 * before - after, 24) for before, after in zip(old, new)]


def flip_lms(channel):
    lms = channel.lms
    original = lms.step

    def step(*arguments):
        before = list(lms.taps)
        original(*arguments)
        if lms.taps != before:
            lms.taps = mirror(before, lms.taps)
    lms.step = step


def flip_combiner(channel):
    combiner = channel.combiner
    original = combiner.step

    def step(*arguments):
        before = (combiner.offset, combiner.gain)
        original(*arguments)
        combiner.offset, combiner.gain = mirror(before, (combiner.offset, combiner.gain))
    combiner.step = step


def flip_elements(channel):
    correlator = channel.correlator
    original = correlator.step

    def step(*arguments):
        before_a = list(correlator.est_a)
        before_b = list(correlator.est_b)
        original(*arguments)
        correlator.est_a = mirror(before_a, correlator.est_a)
        correlator.est_b = mirror(before_b, correlator.est_b)
    correlator.step = step


# Output fits

def fit_sine(samples, frequency, rate=OUTPUT_RATE):
    """Least-squares fit of a sine of known frequency and a constant. Returns amplitude and residual."""
    samples = np.asarray(samples, dtype=float)
    angle = 2.0 * np.pi * frequency * np.arange(len(samples)) / rate
    basis = np.column_stack((np.sin(angle), np.cos(angle), np.ones(len(samples))))
    solution, _, _, _ = np.linalg.lstsq(basis, samples, rcond=None)
    return float(np.hypot(solution[0], solution[1])), samples - basis @ solution


# Options, runs in parallel and reports

def parser(description, name):
    result = argparse.ArgumentParser(description=description)
    result.add_argument("--short", action="store_true", help="quick run that checks the acceptance")
    result.add_argument("--bad-sign", action="store_true", help="flip the sign of the loop update in the model")
    result.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3], help="source seeds")
    result.add_argument("--jobs", type=int, default=4, help="processes at a time")
    result.add_argument("--form", choices=(gm.REMAINDER, gm.ROUNDED), default=gm.REMAINDER,
                        help="element update form (the derivative's remainder form, or the released rounding)")
    result.add_argument("--out", default=os.path.join(ROOT, "build", "study", name), help="report folder")
    commit_name()
    return result


def run_jobs(function, jobs, processes):
    """function(job) for every job, at most `processes` at a time, in order."""
    if processes <= 1 or len(jobs) <= 1:
        return [function(job) for job in jobs]
    with multiprocessing.Pool(min(processes, len(jobs))) as pool:
        return pool.map(function, jobs, chunksize=1)


_commit = None


def commit_name():
    """Commit of the checkout, taken at the first call so that a long run names the code it started on."""
    global _commit
    if _commit is None:
        _commit = _read_commit()
    return _commit


def _read_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--", "model"], cwd=ROOT, capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git)"
    return head + (" with uncommitted changes in model/" if dirty else "")


def run_lines(arguments, started):
    return [
        "command: python3 " + " ".join([os.path.relpath(sys.argv[0], ROOT)] + sys.argv[1:]),
        "seeds: " + " ".join(str(seed) for seed in arguments.seeds),
        "element update form: " + arguments.form,
        "commit: " + commit_name(),
        "run time: %.0f s" % (time.time() - started),
    ]


def write_report(arguments, name, started, lines, verdict):
    text = "\n".join(run_lines(arguments, started) + [""] + lines + ["", verdict]) + "\n"
    os.makedirs(arguments.out, exist_ok=True)
    path = os.path.join(arguments.out, name + ("_short" if arguments.short else "") + ".txt")
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")
    print("report: " + os.path.relpath(path, os.getcwd()))
