#!/usr/bin/env python3
"""Behavioural source of the element-select bits of one receive channel.

Two second-order sigma-delta modulators, A and B, sample a sine in turn at
640 MS/s in all. Each has a 16-level quantizer and a 15-element DAC with
data-weighted averaging and element mismatch, so the select bits carry the
errors that the block calibrates. The channel's own pn_out leaks into the
input through a short filter, and B has a gain and offset error of its own.
"""

import math
import random

ELEMENTS = 15
SAMPLE_RATE = 640e6
ERROR_LIMIT = 3.0


class DwaDac:
    """Unit-element DAC with data-weighted averaging."""

    def __init__(self, mismatch):
        self.weights = [1.0 + value for value in mismatch]
        self.pointer = 0

    def convert(self, count):
        select = 0
        for step in range(count):
            select |= 1 << ((self.pointer + step) % ELEMENTS)
        self.pointer = (self.pointer + count) % ELEMENTS
        level = 0.0
        for element, weight in enumerate(self.weights):
            level += weight if (select >> element) & 1 else -weight
        return select, level


class SecondOrderModulator:
    """Error-feedback modulator with noise transfer (1 - z^-1)^2.

    The error is taken against the DAC's real output, so element errors
    reach the code unshaped, as in a continuous-time loop. The error is
    clamped to keep an overloaded loop bounded.
    """

    def __init__(self, mismatch):
        self.dac = DwaDac(mismatch)
        self.error1 = 0.0
        self.error2 = 0.0

    def sample(self, value):
        target = value - 2.0 * self.error1 + self.error2
        count = min(max(int(math.floor((target + 16.0) / 2.0)), 0), ELEMENTS)
        select, level = self.dac.convert(count)
        error = min(max(level - target, -ERROR_LIMIT), ERROR_LIMIT)
        self.error2 = self.error1
        self.error1 = error
        return select


class ChannelModulator:
    """A and B modulators of one channel with their input.

    Levels are in units of the modulator's level (full scale 15). The PN
    leakage is g * P through the cycle filter `pn_filter` after `pn_delay`
    core cycles, smoothed by a one-pole filter at the sample rate.
    """

    def __init__(self, seed, amplitude=9.0, frequency=2.5e6, phase=0.0, noise=0.01,
                 mismatch=0.003, pn_gain=0.15, pn_delay=0, pn_filter=(0.6, 0.3, 0.1),
                 b_gain=0.0, b_offset=0.0, dc=0.0):
        self.random = random.Random(seed)
        if mismatch:
            mismatch_a = [self.random.gauss(0.0, mismatch) for _ in range(ELEMENTS)]
            mismatch_b = [self.random.gauss(0.0, mismatch) for _ in range(ELEMENTS)]
        else:
            mismatch_a = [0.0] * ELEMENTS
            mismatch_b = [0.0] * ELEMENTS
        self.mismatch_a = mismatch_a
        self.mismatch_b = mismatch_b
        self.modulator_a = SecondOrderModulator(mismatch_a)
        self.modulator_b = SecondOrderModulator(mismatch_b)
        self.amplitude = amplitude
        self.frequency = frequency
        self.phase = phase
        self.noise = noise
        self.pn_gain = pn_gain
        self.pn_delay = pn_delay
        self.pn_filter = pn_filter
        self.b_gain = b_gain
        self.b_offset = b_offset
        self.dc = dc
        self.leak = 0.0

    def leak_target(self, edge, pn_history):
        total = 0.0
        for lag, weight in enumerate(self.pn_filter):
            index = edge - 1 - self.pn_delay - lag
            bit = pn_history[index] if index >= 0 else 0
            total += weight * (1.0 if bit else -1.0)
        return self.pn_gain * total

    def select(self, edge, pn_history):
        """Select masks of samples 0 to 3 sampled at core edge `edge`.

        pn_history[t] is pn_out after edge t, and must hold every edge
        before `edge`.
        """
        target = self.leak_target(edge, pn_history)
        masks = []
        for k in range(4):
            index = 4 * edge + k
            self.leak += 0.5 * (target - self.leak)
            value = self.dc + self.amplitude * math.sin(2.0 * math.pi * self.frequency * index / SAMPLE_RATE + self.phase)
            value += self.leak + self.random.gauss(0.0, self.noise)
            if k & 1:
                masks.append(self.modulator_b.sample((1.0 + self.b_gain) * value + self.b_offset))
            else:
                masks.append(self.modulator_a.sample(value))
        return masks


def mod_sel_word(masks_per_channel):
    """Pack the select masks of every channel into the mod_sel bus value."""
    word = 0
    for channel, masks in enumerate(masks_per_channel):
        for k, mask in enumerate(masks):
            word |= mask << (60 * channel + 15 * k)
    return word
