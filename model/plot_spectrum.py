#!/usr/bin/env python3
"""Spectrum of one channel's 18-bit output before and after calibration, drawn as a PNG."""

import argparse
import math
import os
import struct
import sys
import time
import zlib

import numpy as np

import study_common as common
from study_common import gm
from modulator import ChannelModulator
import study_combiner
import study_lms
from study_combiner import GAIN_SHIFT, OFFSET_SHIFT
from study_lms import LMS_SHIFT
from study_null import ELEM_CYCLES, ELEM_NOISE, ELEM_SHIFT, ELEM_TONE

POINTS = 4096
TONE_BIN = 512
TONE_FREQUENCY = TONE_BIN * common.OUTPUT_RATE / POINTS
TONE_AMPLITUDE = 9.0
FULL_SCALE = 15.0
B_OFFSET = 0.1
B_GAIN = 0.01
SOURCE_NOISE = ChannelModulator(0).noise

SETTLE_CYCLES = 2048
MEASURE_CYCLES = 8 * POINTS + SETTLE_CYCLES

TONE_GUARD = 3


def calibration_steps():
    """Steps of the calibrated run: control word, tone amplitude, input noise and cycles of each."""
    return [
        (common.CONTROL_ELEM, ELEM_TONE, ELEM_NOISE, ELEM_CYCLES),
        (common.CONTROL_PN | common.CONTROL_LMS, study_lms.QUIET_AMPLITUDE, SOURCE_NOISE, study_lms.ACCEPT_CYCLES),
        (common.CONTROL_COMB, study_combiner.TONE_AMPLITUDE, SOURCE_NOISE, study_combiner.ACCEPT_CYCLES),
    ]


class Stepped:
    """The source with its tone amplitude and input noise changed at given edges."""

    def __init__(self, source, changes):
        self.source = source
        self.changes = changes

    def select(self, edge, history):
        if edge in self.changes:
            self.source.amplitude, self.source.noise = self.changes[edge]
        return self.source.select(edge, history)


def run(seed, calibrate):
    """Output samples of the measurement with estimates at reset or after the calibration steps."""
    source = ChannelModulator(seed, amplitude=TONE_AMPLITUDE, frequency=TONE_FREQUENCY, b_offset=B_OFFSET,
                              b_gain=B_GAIN)
    step = common.step_word(ELEM_SHIFT, LMS_SHIFT, OFFSET_SHIFT, GAIN_SHIFT)
    writes = [(-24, gm.ADDRESS_PN_SEED, common.pn_seed(seed)), (-16, gm.ADDRESS_STEP, step)]
    measure_start = 0
    changes = {}
    if calibrate:
        # One loop at a time, each under its own condition, then the measurement with every estimate held
        for control, amplitude, noise, cycles in calibration_steps():
            writes.append((measure_start if measure_start else -8, gm.ADDRESS_CONTROL, control))
            changes[measure_start] = (amplitude, noise)
            measure_start += cycles
        changes[measure_start] = (TONE_AMPLITUDE, SOURCE_NOISE)
        writes.append((measure_start, gm.ADDRESS_CONTROL, common.CONTROL_PN))
        source = Stepped(source, changes)
    else:
        writes.append((-8, gm.ADDRESS_CONTROL, common.CONTROL_PN))
    channel = common.run_channel(source, measure_start + MEASURE_CYCLES, writes)
    return np.array(channel.h3.outputs[-POINTS:], dtype=float) / (1 << 13)


def spectrum(samples):
    """Power per bin in dB of a full-scale sine, and the power of everything but the tone (dB, same scale)."""
    window = np.hanning(POINTS)
    values = np.fft.rfft(samples * window)
    power = np.abs(values) ** 2 / (np.sum(window) ** 2 / 4.0) / FULL_SCALE ** 2
    noise = np.abs(values) ** 2 / (np.sum(window ** 2) * POINTS / 2.0) / FULL_SCALE ** 2
    keep = np.ones(len(values), dtype=bool)
    keep[TONE_BIN - TONE_GUARD:TONE_BIN + TONE_GUARD + 1] = False
    # DC is an error of the channel too, so only the tone's bins are left out
    return 10.0 * np.log10(power + 1e-30), 10.0 * math.log10(2.0 * np.sum(noise[keep]))


# Drawing

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "-": "00000 00000 00000 11111 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "B": "11110 10001 10001 11110 10001 10001 11110",
    "F": "11111 10000 10000 11110 10000 10000 10000", "H": "10001 10001 10001 11111 10001 10001 10001",
    "M": "10001 11011 10101 10101 10001 10001 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 10110 11001 10001 10001 11110", "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111", "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000", "i": "00100 00000 01100 00100 00100 00100 01110",
    "l": "01100 00100 00100 00100 00100 00100 01110", "s": "00000 00000 01111 10000 01110 00001 11110", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "t": "01000 01000 11100 01000 01000 01001 00110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "j": "00010 00000 00110 00010 00010 10010 01100", "k": "10000 10000 10010 10100 11000 10100 10010",
    "m": "00000 00000 11010 10101 10101 10001 10001", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "/": "00001 00010 00010 00100 01000 01000 10000", "_": "00000 00000 00000 00000 00000 00000 11111",
    ":": "00000 01100 01100 00000 01100 01100 00000", ",": "00000 00000 00000 00000 01100 00100 01000",
    "=": "00000 00000 11111 00000 11111 00000 00000", "I": "01110 00100 00100 00100 00100 00100 01110",
    "+": "00000 00100 00100 11111 00100 00100 00000",
}


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def dot(self, x, y, colour, size=1):
        height, width, _ = self.pixels.shape
        x = int(round(x))
        y = int(round(y))
        if 0 <= x < width and 0 <= y < height:
            self.pixels[y:y + size, x:x + size] = colour

    def line(self, x0, y0, x1, y1, colour, size=1):
        count = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        for index in range(count + 1):
            fraction = index / count
            self.dot(x0 + fraction * (x1 - x0), y0 + fraction * (y1 - y0), colour, size)

    def text(self, x, y, string, colour=(0, 0, 0), scale=2):
        for character in string:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.pixels[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
            x += 6 * scale

    def save(self, path, note):
        height, width, _ = self.pixels.shape
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def draw(path, traces, footer, note):
    """traces: (label, colour, power per bin). Frequency 0 to 10 MHz, 0 to -160 dB."""
    canvas = Canvas(900, 620)
    left, top, right, bottom = 90, 30, 870, 450
    low, high = -160.0, 0.0

    def place(frequency, level):
        level = min(max(level, low), high)
        return (left + (right - left) * frequency / (common.OUTPUT_RATE / 2),
                bottom - (bottom - top) * (level - low) / (high - low))

    grey = (215, 215, 215)
    for level in range(int(low), int(high) + 1, 20):
        _, y = place(0, level)
        canvas.line(left, y, right, y, grey)
        label = "%d" % level
        canvas.text(left - 12 - 12 * len(label), int(y) - 7, label)
    for megahertz in range(0, 11, 2):
        x, _ = place(megahertz * 1e6, low)
        canvas.line(x, top, x, bottom, grey)
        canvas.text(int(x) - 6 * len(str(megahertz)), bottom + 10, str(megahertz))
    canvas.line(left, top, right, top, (0, 0, 0))
    canvas.line(left, bottom, right, bottom, (0, 0, 0))
    canvas.line(left, top, left, bottom, (0, 0, 0))
    canvas.line(right, top, right, bottom, (0, 0, 0))
    canvas.text(430, bottom + 40, "Frequency (MHz)")
    canvas.text(10, 10, "dBFS")

    for label, colour, power in traces:
        frequencies = np.arange(len(power)) * common.OUTPUT_RATE / POINTS
        previous = None
        for frequency, level in zip(frequencies, power):
            point = place(frequency, level)
            if previous is not None:
                canvas.line(previous[0], previous[1], point[0], point[1], colour)
            previous = point

    y = top + 12
    for label, colour, _ in traces:
        canvas.line(right - 450, y + 7, right - 415, y + 7, colour, 3)
        canvas.text(right - 405, y, label, colour)
        y += 26

    y = bottom + 72
    for line in footer:
        canvas.text(left - 80, y, line)
        y += 22
    canvas.save(path, note)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Output spectrum of one channel with calibration off and on.")
    parser.add_argument("--seed", type=int, default=1, help="source seed")
    parser.add_argument("--out", default=os.path.join(common.ROOT, "doc", "spectrum_calibration.png"), help="PNG file")
    parser.add_argument("--jobs", type=int, default=2, help="processes at a time (the two runs go side by side)")
    arguments = parser.parse_args(argv)
    started = time.time()
    common.commit_name()

    off, on = common.run_jobs(_run, [(arguments.seed, False), (arguments.seed, True)], arguments.jobs)
    power_off, error_off = spectrum(off)
    power_on, error_on = spectrum(on)
    run = common.run_lines(argparse.Namespace(seeds=[arguments.seed]), started)
    traces = [("adaptation off, error %.1f dBFS" % error_off, (200, 40, 40), power_off),
              ("calibrated, error %.1f dBFS" % error_on, (30, 70, 200), power_on)]
    footer = ["In-band error: 0 to 10 MHz without the %d bins of the tone." % (2 * TONE_GUARD + 1)] + run[:3]
    draw(arguments.out, traces, footer, "Generated by model/plot_spectrum.py. " + "; ".join(run[:3]))

    amplitude_off, _ = common.fit_sine(off, TONE_FREQUENCY)
    amplitude_on, _ = common.fit_sine(on, TONE_FREQUENCY)
    for line in run:
        print(line)
    print("calibration steps (control, tone, noise, cycles): " + "; ".join(
        "0x%03x, %.1f, %.2f, %d" % step for step in calibration_steps()))
    print("tone %.4f MHz, amplitude %.1f levels in, fitted %.4f off and %.4f calibrated" % (
        TONE_FREQUENCY / 1e6, TONE_AMPLITUDE, amplitude_off, amplitude_on))
    print("in-band error power, 0 to 10 MHz without the tone: %.1f dBFS off, %.1f dBFS calibrated" % (error_off, error_on))
    print("figure: " + os.path.relpath(arguments.out, os.getcwd()))
    return 0


def _run(job):
    return run(*job)


if __name__ == "__main__":
    sys.exit(main())
