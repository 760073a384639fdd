#!/usr/bin/env python3
"""Register-level model of gaibandha_cal, exact to the bit and to the edge.

Every unit of a channel is a class that holds its registers as they are after
the latest core edge. One call of GaibandhaCal.step() is one core edge: each
unit computes its next registers from the values after the previous edge, and
all of them change together. The AXI4-Lite registers, their core copies and
the shared chirp controller are modelled in the same way, so a case can be
replayed from its files and traced unit by unit.
"""

import argparse
import os
import sys

ELEMENTS = 15
GROUP_SIZE = 5
LMS_TAPS = 16
PN_HISTORY = 27
PN_DELAY = 11
LFSR_BITS = 23
LFSR_MASK = (1 << LFSR_BITS) - 1
CIC_TAPS = (1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1)
HALFBAND_TAPS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
COMBINER_WINDOW = 256
INSTRUMENT_STAGES = 5
ERROR_BITS = 16
ESTIMATE_SHIFT = 16

# Register map
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STEP = 0x008
ADDRESS_CHIRP_LENGTH = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_DROPS = 0x014
ADDRESS_CHIRPS = 0x018
ADDRESS_PN_SEED = 0x020
ADDRESS_WINDOW = 0x400
WINDOW_SPAN = 0x100
WINDOW_TAP = 0x00
WINDOW_EST_A = 0x40
WINDOW_EST_B = 0x80
WINDOW_OFFSET = 0xC0
WINDOW_GAIN = 0xC4

ID_BASE = 0x47434100
# Release 1.1 resets CONTROL with adapt_elem, adapt_lms and adapt_comb set. Later levels reset it to
# 0, so that a reset of the axil_clk domain alone leaves a held calibration held.
CONTROL_RESET = 0x700
CONTROL_RESET_CLEAR = 0x000
STEP_RESET = 0x08080C08
STEP_MASK = 0x0F0F1F0F
CHIRP_LENGTH_RESET = 0xFF
SEED_RESET = 0x400001

# Event operations of a case
OP_WRITE = 1
OP_READ = 2
OP_AXIL_RESET = 3

CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# Arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def sgn(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def popcount(value):
    return bin(value).count("1")


# Configuration

# Channel count of the block as built (the RTL's NUM_CHANNELS)
NUM_CHANNELS = 3

# Element update forms: the released level rounds the loop error by elem_shift, the
# derivative divides it and carries the remainder into the modulator's next sample
ROUNDED = "rounded"
REMAINDER = "remainder"
FORM_OF_CHANNELS = {3: ROUNDED, 4: REMAINDER}
CONTROL_RESET_OF_CHANNELS = {3: CONTROL_RESET, 4: CONTROL_RESET_CLEAR}

class Config:
    """Configuration fields as one set of registers holds them."""

    def __init__(self, control=0, step=0, chirp_length=0):
        self.control = control
        self.step = step
        self.chirp_length = chirp_length & 0xFF
        self.capture = control & 1
        self.pn_enable = (control >> 4) & 0xF
        self.adapt_elem = (control >> 8) & 1
        self.adapt_lms = (control >> 9) & 1
        self.adapt_comb = (control >> 10) & 1
        self.elem_shift = step & 0xF
        self.lms_shift = (step >> 8) & 0x1F
        self.offset_shift = (step >> 16) & 0xF
        self.gain_shift = (step >> 24) & 0xF


class AxilRegisters:
    """Configuration registers of the axil_clk domain."""

    def __init__(self, channels, control_reset=CONTROL_RESET):
        self.channels = channels
        self.control_mask = 0x701 | (((1 << channels) - 1) << 4)
        self.control_reset = control_reset
        self.reset()

    def reset(self):
        self.control = self.control_reset
        self.step = STEP_RESET
        self.chirp_length = CHIRP_LENGTH_RESET
        self.seed = [SEED_RESET + channel for channel in range(self.channels)]

    def config(self):
        return Config(self.control, self.step, self.chirp_length)

    def seed_index(self, address):
        index = (address - ADDRESS_PN_SEED) >> 2
        if address & 3 == 0 and 0 <= index < self.channels:
            return index
        return None

    def write(self, address, data, strobe=0xF):
        """Apply a write, and return True for OKAY or False for SLVERR."""
        mask = 0
        for byte in range(4):
            if (strobe >> byte) & 1:
                mask |= 0xFF << (8 * byte)

        def merge(old):
            return (old & ~mask) | (data & mask)

        if address == ADDRESS_CONTROL:
            self.control = merge(self.control) & self.control_mask
            return True
        if address == ADDRESS_STEP:
            self.step = merge(self.step) & STEP_MASK
            return True
        if address == ADDRESS_CHIRP_LENGTH:
            self.chirp_length = merge(self.chirp_length) & 0xFF
            return True
        index = self.seed_index(address)
        if index is not None:
            # The seed register never takes zero
            value = merge(self.seed[index]) & LFSR_MASK
            if value:
                self.seed[index] = value
            return True
        return False

    def read(self, address):
        """Return the value of a configuration register, or None."""
        if address == ADDRESS_ID:
            return ID_BASE + self.channels
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_STEP:
            return self.step
        if address == ADDRESS_CHIRP_LENGTH:
            return self.chirp_length
        index = self.seed_index(address)
        if index is not None:
            return self.seed[index]
        return None


# Channel units

class SelectCapture:
    """Capture register and decode register."""

    def __init__(self):
        self.capture = (0, 0, 0, 0)
        self.select = (0, 0, 0, 0)
        self.code = (0, 0, 0, 0)

    def step(self, sampled):
        self.select = self.capture
        self.code = tuple(2 * popcount(word) - ELEMENTS for word in self.capture)
        self.capture = tuple(sampled)


class ElementCorrelator:
    """Element estimates, the correction stages E1 to E3 and the update stages U1 to U3.

    Each sample is corrected by the sum of the estimates of the elements it
    selected. The update correlates the loop error of each sample with the
    centred selects of the modulator's sample before it. The loop error is the
    code less the response of the modulator loop to the corrections of the two
    samples before (2 z^-1 - z^-2), so it is free of the element errors once
    the estimates are right.
    """

    def __init__(self, form=ROUNDED):
        self.form = form
        self.est_a = [0] * ELEMENTS
        self.est_b = [0] * ELEMENTS
        self.part = ((0, 0, 0),) * 4
        self.part_code = (0, 0, 0, 0)
        self.corr = (0, 0, 0, 0)
        self.corr_code = (0, 0, 0, 0)
        self.x = (0, 0, 0, 0)

        # Samples 2 and 3 of the decode register after the previous edge
        self.held = (0, 0)
        # Instrument selects and their counts, I1 to I5, newest first
        self.instrument = (((0, 0, 0, 0), (0, 0, 0, 0)),) * INSTRUMENT_STAGES
        self.u1_code = (0, 0, 0, 0)
        self.u1_applied = (0, 0, 0, 0)
        self.u1_previous = (0, 0, 0, 0)
        self.u2 = (0, 0, 0, 0)
        self.u3_a = (0, 0, 0, 0)
        self.u3_b = (0, 0, 0, 0)
        self.shift = 0
        self.remainder = (0, 0)

    def divided(self, error):
        """Loop errors over 2^shift with each modulator's remainder carried, samples 0 and 2 of A, 1 and 3 of B."""
        mask = (1 << self.shift) - 1
        quotient = [0, 0, 0, 0]
        remainder = list(self.remainder)
        for modulator in (0, 1):
            for k in (modulator, modulator + 2):
                value = sat(error[k], ERROR_BITS) + remainder[modulator]
                quotient[k] = sat(value >> self.shift, 15)
                remainder[modulator] = value & mask
        return tuple(quotient), tuple(remainder)

    def step(self, decode, config):
        tables = (self.est_a, self.est_b)

        # E1
        part = []
        for k in range(4):
            table = tables[k & 1]
            select = decode.select[k]
            groups = []
            for group in range(3):
                total = 0
                for e in range(GROUP_SIZE * group, GROUP_SIZE * group + GROUP_SIZE):
                    if (select >> e) & 1:
                        total += table[e]
                groups.append(total)
            part.append(tuple(groups))

        # E2 and E3
        corr = tuple(sum(groups) for groups in self.part)
        x = tuple(sat(code * 512 - rnd(value, ESTIMATE_SHIFT), 14) for code, value in zip(self.corr_code, self.corr))

        # U1
        applied = tuple(rnd(value, ESTIMATE_SHIFT) for value in self.corr)

        # U2
        code = self.u1_code
        now = self.u1_applied
        before = self.u1_previous
        error = (
            512 * code[0] - 2 * before[2] + before[0],
            512 * code[1] - 2 * before[3] + before[1],
            512 * code[2] - 2 * now[0] + before[2],
            512 * code[3] - 2 * now[1] + before[3],
        )
        if self.form == REMAINDER:
            u2, self.remainder = self.divided(error)
            self.shift = config.elem_shift
        else:
            u2 = tuple(rnd(sat(value, ERROR_BITS), config.elem_shift) for value in error)

        # U3
        counts = self.instrument[INSTRUMENT_STAGES - 2][1]
        u3 = []
        for first, second in ((0, 2), (1, 3)):
            values = []
            for pattern in range(4):
                bit_first = pattern & 1
                bit_second = pattern >> 1
                values.append(self.u2[first] * (ELEMENTS * bit_first - counts[first]) +
                              self.u2[second] * (ELEMENTS * bit_second - counts[second]))
            u3.append(tuple(values))

        # Estimate update
        selects = self.instrument[INSTRUMENT_STAGES - 1][0]
        if config.adapt_elem:
            def updated(table, first, second, values):
                patterns = (((selects[first] >> e) & 1) | (((selects[second] >> e) & 1) << 1) for e in range(ELEMENTS))
                return [sat(value + values[pattern], 24) for value, pattern in zip(table, patterns)]
            self.est_a = updated(self.est_a, 0, 2, self.u3_a)
            self.est_b = updated(self.est_b, 1, 3, self.u3_b)

        # Instrument line: the sample before each of samples 0 to 3 of one modulator
        newest = (self.held[0], self.held[1], decode.select[0], decode.select[1])
        self.instrument = ((newest, tuple(popcount(word) for word in newest)),) + self.instrument[:-1]
        self.held = (decode.select[2], decode.select[3])

        self.u3_a, self.u3_b = u3
        self.u2 = u2
        self.u1_previous = self.u1_applied
        self.u1_applied = applied
        self.u1_code = self.corr_code
        self.x = x
        self.corr = corr
        self.corr_code = self.part_code
        self.part = tuple(part)
        self.part_code = decode.code


class InterleaveCombiner:
    """B offset and gain correction, stages C1 to C4, and the window estimator."""

    def __init__(self):
        self.stage1 = (0, 0, 0, 0)
        self.gain_q = 0
        self.stage2 = (0, 0, 0, 0)
        self.high = (0, 0, 0, 0)
        self.low = (0, 0, 0, 0)
        self.stage3 = (0, 0, 0, 0)
        self.product = (0, 0, 0, 0)
        self.y = (0, 0, 0, 0)
        self.offset = 0
        self.gain = 0
        self.acc_offset = 0
        self.acc_gain = 0
        self.window = 0

    def step(self, x, config):
        # C1
        shift = self.offset >> 10
        stage1 = (x[0], x[1] - shift, x[2], x[3] - shift)
        gain_q = self.gain >> 8

        # C2
        high_byte = self.gain_q >> 8
        low_byte = self.gain_q & 0xFF
        high = (0, self.stage1[1] * high_byte, 0, self.stage1[3] * high_byte)
        low = (0, self.stage1[1] * low_byte, 0, self.stage1[3] * low_byte)

        # C3
        product = tuple(h * 256 + l for h, l in zip(self.high, self.low))

        # C4
        b = self.stage3
        y = (b[0], sat(b[1] + rnd(self.product[1], 15), 14), b[2], sat(b[3] + rnd(self.product[3], 15), 14))

        # Window estimator
        error_offset = (self.y[0] + self.y[2]) - (self.y[1] + self.y[3])
        error_gain = (abs(self.y[0]) + abs(self.y[2])) - (abs(self.y[1]) + abs(self.y[3]))
        if self.window == COMBINER_WINDOW - 1:
            if config.adapt_comb:
                self.offset = sat(self.offset - sgn(self.acc_offset + error_offset) * (1 << (15 - config.offset_shift)), 24)
                self.gain = sat(self.gain + sgn(self.acc_gain + error_gain) * (1 << (15 - config.gain_shift)), 24)
            self.acc_offset = 0
            self.acc_gain = 0
        else:
            self.acc_offset += error_offset
            self.acc_gain += error_gain
        self.window = (self.window + 1) % COMBINER_WINDOW

        self.y = y
        self.stage3 = self.stage2
        self.product = product
        self.stage2 = self.stage1
        self.high = high
        self.low = low
        self.stage1 = stage1
        self.gain_q = gain_q


class CicDecimator:
    """Polyphase fourth-order CIC by 4."""

    def __init__(self):
        # C4 outputs after the last four edges, newest first
        self.history = ((0, 0, 0, 0),) * 4
        self.d = 0

    def step(self, y):
        samples = []
        for vector in self.history[:3]:
            samples.extend((vector[3], vector[2], vector[1], vector[0]))
        samples.append(self.history[3][3])
        self.d = sat(rnd(sum(h * z for h, z in zip(CIC_TAPS, samples)), 8), 14)
        self.history = (tuple(y),) + self.history[:3]


class PnGenerator:
    """LFSR, pn and act registers, and their history."""

    def __init__(self):
        self.lfsr = 0
        self.pn = 0
        self.active = 0
        # pn and act after the last 27 edges, newest first
        self.pn_history = (0,) * PN_HISTORY
        self.active_history = (0,) * PN_HISTORY

    def step(self, enable, seed):
        if enable:
            feedback = ((self.lfsr >> 22) ^ (self.lfsr >> 17)) & 1
            self.pn = (self.lfsr >> 22) & 1
            self.lfsr = ((self.lfsr << 1) & LFSR_MASK) | feedback
            self.active = 1
        else:
            self.lfsr = seed
            self.pn = 0
            self.active = 0
        self.pn_history = (self.pn,) + self.pn_history[:-1]
        self.active_history = (self.active,) + self.active_history[:-1]


class LmsCanceller:
    """Sixteen-tap sign-error canceller, stages L1 to L4 and the tap update."""

    def __init__(self):
        self.taps = [0] * LMS_TAPS
        self.l1 = (0, (0,) * LMS_TAPS, 0)
        self.l2 = ((0, 0, 0, 0), 0, (0,) * LMS_TAPS, 0)
        self.l3 = (0, 0, (0,) * LMS_TAPS, 0)
        self.r = 0
        self.negative = 0
        self.update = 0
        self.bits = (0,) * LMS_TAPS

    def step(self, d, pn_history, active_history, config):
        # L1
        window = pn_history[PN_DELAY:PN_DELAY + LMS_TAPS]
        active = int(all(active_history[PN_DELAY:PN_DELAY + LMS_TAPS]))
        l1 = (d, tuple(window), active)

        # L2
        d1, bits1, active1 = self.l1
        partial = []
        for group in range(4):
            total = 0
            for k in range(4 * group, 4 * group + 4):
                total += self.taps[k] if bits1[k] else -self.taps[k]
            partial.append(total)
        l2 = (tuple(partial), d1, bits1, active1)

        # L3
        partial2, d2, bits2, active2 = self.l2
        l3 = (sum(partial2), d2, bits2, active2)

        # L4
        total3, d3, bits3, active3 = self.l3
        r = sat(d3 - rnd(total3, 8), 14) if active3 else d3

        # Tap update
        if self.update:
            step = 1 << (23 - min(config.lms_shift, 23))
            if self.negative:
                step = -step
            self.taps = [sat(tap + (step if bit else -step), 24) for tap, bit in zip(self.taps, self.bits)]

        self.r = r
        self.negative = int(r < 0)
        self.update = active3 & config.adapt_lms
        self.bits = bits3
        self.l3 = l3
        self.l2 = l2
        self.l1 = l1


class HalfbandDecimator:
    """One halfband stage by 2, with its output register and strobe."""

    def __init__(self, first_edge, period, shift, bits):
        self.first_edge = first_edge
        self.period = period
        self.shift = shift
        self.bits = bits
        self.inputs = []
        self.outputs = []
        self.output = 0
        self.strobe = 0

    def step(self, edge):
        self.strobe = 0
        if edge < self.first_edge or (edge - self.first_edge) % self.period:
            return
        index = (edge - self.first_edge) // self.period
        newest = 2 * index
        assert newest < len(self.inputs), "halfband input not yet available"
        total = 0
        for j, h in enumerate(HALFBAND_TAPS):
            if h and newest - j >= 0:
                total += h * self.inputs[newest - j]
        self.output = sat(rnd(total, self.shift), self.bits)
        self.outputs.append(self.output)
        self.strobe = 1


class CalChannel:
    """One channel from the capture register to the H3 output."""

    def __init__(self, form=ROUNDED):
        self.capture = SelectCapture()
        self.correlator = ElementCorrelator(form)
        self.combiner = InterleaveCombiner()
        self.cic = CicDecimator()
        self.pn = PnGenerator()
        self.lms = LmsCanceller()
        self.h1 = HalfbandDecimator(8, 2, 7, 16)
        self.h2 = HalfbandDecimator(12, 4, 8, 17)
        self.h3 = HalfbandDecimator(16, 8, 8, 18)
        self.h2.inputs = self.h1.outputs
        self.h3.inputs = self.h2.outputs

    def step(self, edge, select, config, enable, seed):
        # Downstream units first, so every unit reads its inputs as they were after the previous edge
        self.h3.step(edge)
        self.h2.step(edge)
        self.h1.step(edge)
        self.lms.step(self.cic.d, self.pn.pn_history, self.pn.active_history, config)
        self.cic.step(self.combiner.y)
        self.combiner.step(self.correlator.x, config)
        self.correlator.step(self.capture, config)
        self.pn.step(enable, seed)
        self.capture.step(select)

        # r(n) is in L4 after edge n + 4
        if edge >= 4:
            self.h1.inputs.append(self.lms.r)

    def estimate(self, offset):
        """Value of an estimate register of the channel window, or None."""
        if WINDOW_TAP <= offset < WINDOW_TAP + 4 * LMS_TAPS and offset % 4 == 0:
            return self.lms.taps[(offset - WINDOW_TAP) // 4]
        if WINDOW_EST_A <= offset < WINDOW_EST_A + 4 * ELEMENTS and offset % 4 == 0:
            return self.correlator.est_a[(offset - WINDOW_EST_A) // 4]
        if WINDOW_EST_B <= offset < WINDOW_EST_B + 4 * ELEMENTS and offset % 4 == 0:
            return self.correlator.est_b[(offset - WINDOW_EST_B) // 4]
        if offset == WINDOW_OFFSET:
            return self.combiner.offset
        if offset == WINDOW_GAIN:
            return self.combiner.gain
        return None


class ChirpControl:
    """Shared chirp state, sequence number, counters and the readout busy flag.

    The readout is taken to issue one read per cycle, which it does while
    m_axis_tready is high. Under backpressure its busy time is longer, and
    the drop decisions of this model no longer apply.
    """

    def __init__(self, channels):
        self.channels = channels
        self.filling = 0
        self.address = 0
        self.length_m1 = 0
        self.bank = 0
        self.seq = 0
        self.busy = 0
        self.read_end = 0
        self.drops = 0
        self.chirps = 0
        self.first_sample = 0
        self.log = []

    def step(self, edge, strobe, config):
        busy_before = self.busy
        if self.busy and edge == self.read_end:
            self.busy = 0
        if not strobe:
            return
        sample = (edge - 17) // 8

        if not self.filling:
            if not config.capture:
                return
            self.filling = 1
            self.address = 0
            self.length_m1 = config.chirp_length
            self.first_sample = sample
        elif not config.capture:
            self.filling = 0
            return
        else:
            self.address += 1

        if self.address == self.length_m1:
            self.filling = 0
            dropped = busy_before
            if dropped:
                self.drops = min(self.drops + 1, 0xFFFF)
            else:
                self.bank ^= 1
                self.busy = 1
                self.read_end = edge + self.channels * (self.length_m1 + 1)
                self.chirps = (self.chirps + 1) & 0xFFFF
            self.log.append({"seq": self.seq, "first_sample": self.first_sample, "length_m1": self.length_m1,
                             "edge": edge, "dropped": dropped})
            self.seq = (self.seq + 1) & 0xFF

    def status(self):
        return self.filling | (self.busy << 1) | (self.seq << 8)


def stored_word(seq, sample):
    return ((seq & 0xFF) << 19) | (1 << 18) | (sample & 0x3FFFF)


def stream_beats(words):
    """Beats of one channel's chirp: (tdata, tkeep, tlast) for each beat."""
    beats = []
    for index in range(0, len(words), 2):
        low = words[index]
        last = index + 2 >= len(words)
        if index + 1 < len(words):
            beats.append(((words[index + 1] << 32) | low, 0xFF, last))
        else:
            beats.append((low, 0x0F, last))
    return beats


class GaibandhaCal:
    """The whole block: registers, configuration copies, channels and chirp control."""

    def __init__(self, channels=NUM_CHANNELS, form=None, control_reset=None):
        self.channel_count = channels
        self.form = form or FORM_OF_CHANNELS.get(channels, ROUNDED)
        if control_reset is None:
            control_reset = CONTROL_RESET_OF_CHANNELS.get(channels, CONTROL_RESET)
        self.registers = AxilRegisters(channels, control_reset)
        self.reset_core()

    def reset_core(self):
        self.copy = Config()
        self.channels = [CalChannel(self.form) for _ in range(self.channel_count)]
        self.chirp = ChirpControl(self.channel_count)
        self.edge = -1

    def step(self, mod_sel):
        """One core edge with the mod_sel bits sampled at it. Returns pn_out after the edge."""
        edge = self.edge + 1
        config = self.copy

        # Chirp control acts on the strobe after the previous edge
        self.chirp.step(edge, self.channels[0].h3.strobe, config)

        pn_out = 0
        for index, channel in enumerate(self.channels):
            bits = mod_sel >> (60 * index)
            select = tuple((bits >> (15 * k)) & 0x7FFF for k in range(4))
            # The LFSR loads the seed register of the axil_clk domain directly
            channel.step(edge, select, config, (config.pn_enable >> index) & 1, self.registers.seed[index])
            pn_out |= channel.pn.pn << index

        self.copy = self.registers.config()
        self.edge = edge
        return pn_out

    def write(self, address, data, strobe=0xF):
        return self.registers.write(address, data, strobe)

    def reset_axil(self):
        self.registers.reset()

    def read(self, address):
        """Read after the current edge: (data, okay)."""
        value = self.registers.read(address)
        if value is not None:
            return value, True
        if address == ADDRESS_STATUS:
            return self.chirp.status(), True
        if address == ADDRESS_DROPS:
            return self.chirp.drops, True
        if address == ADDRESS_CHIRPS:
            return self.chirp.chirps, True
        if address >= ADDRESS_WINDOW:
            index = (address - ADDRESS_WINDOW) // WINDOW_SPAN
            if index < self.channel_count:
                value = self.channels[index].estimate((address - ADDRESS_WINDOW) % WINDOW_SPAN)
                if value is not None:
                    return value & 0xFFFFFFFF, True
        return 0, False

    def apply_event(self, event):
        """Apply a write or reset event at the current edge. Returns the response, True for OKAY."""
        if event["op"] == OP_WRITE:
            return self.write(event["addr"], event["data"])
        if event["op"] == OP_AXIL_RESET:
            self.reset_axil()
            return True
        raise ValueError("not a write or reset event: %r" % event)


# Case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def decode_event(word):
    return {"edge": to_signed(word >> 48, 32), "op": (word >> 44) & 0xF,
            "addr": (word >> 32) & 0xFFF, "data": word & 0xFFFFFFFF}


def encode_event(event):
    return ((event["edge"] & 0xFFFFFFFF) << 48) | ((event["op"] & 0xF) << 44) | \
           ((event["addr"] & 0xFFF) << 32) | (event["data"] & 0xFFFFFFFF)


def encode_chirp(entry):
    return (entry["seq"] << 32) | (entry["first_sample"] << 8) | entry["length_m1"]


def case_folder(name):
    if os.path.isdir(name):
        return name
    return os.path.join(CASES_FOLDER, name)


# A case set built with the other element update than its channel count has by default names its
# form in this file of each folder
FORM_FILE = "form.txt"


def read_form(folder):
    """The element update form that a case folder names, or None for its channel count's own."""
    path = os.path.join(folder, FORM_FILE)
    if not os.path.exists(path):
        return None
    words = [line.split("//", 1)[0].strip() for line in open(path)]
    words = [word for word in words if word]
    if len(words) != 1 or words[0] not in (ROUNDED, REMAINDER):
        raise ValueError("%s names no element update form" % path)
    return words[0]


# A case set whose CONTROL resets to another value than its channel count's names that value in hex
CONTROL_RESET_FILE = "control_reset.txt"


def read_control_reset(folder):
    """The reset value of CONTROL that a case folder names, or None for its channel count's own."""
    path = os.path.join(folder, CONTROL_RESET_FILE)
    if not os.path.exists(path):
        return None
    words = [line.split("//", 1)[0].strip() for line in open(path)]
    words = [word for word in words if word]
    if len(words) != 1 or int(words[0], 16) not in (CONTROL_RESET, CONTROL_RESET_CLEAR):
        raise ValueError("%s names no reset value of CONTROL" % path)
    return int(words[0], 16)


def load_case(name):
    folder = case_folder(name)
    case = {"folder": folder, "form": read_form(folder), "control_reset": read_control_reset(folder)}
    case["stim"] = read_hex(os.path.join(folder, "stim.hex"))
    case["events"] = [decode_event(word) for word in read_hex(os.path.join(folder, "events.hex"))]
    case["pn"] = read_hex(os.path.join(folder, "pn.hex"))
    case["chirps"] = read_hex(os.path.join(folder, "chirps.hex"))
    case["outputs"] = []
    channel = 0
    while os.path.exists(os.path.join(folder, "out_c%d.hex" % channel)):
        case["outputs"].append([to_signed(value, 18) for value in read_hex(os.path.join(folder, "out_c%d.hex" % channel))])
        channel += 1
    return case


def run(stim, events, channels=NUM_CHANNELS, on_edge=None, edges=None, form=None, control_reset=None):
    """Replay stimulus and events through the model.

    Returns the model, pn_out after every edge, and a list of problems with the
    events: a read whose value differs, or a SLVERR response.
    """
    model = GaibandhaCal(channels, form, control_reset)
    problems = []
    pending = sorted(events, key=lambda event: event["edge"])
    position = 0

    while position < len(pending) and pending[position]["edge"] < 0:
        event = pending[position]
        if not model.apply_event(event):
            problems.append("edge %d: write to 0x%03x answered SLVERR" % (event["edge"], event["addr"]))
        position += 1

    pn_out = []
    count = len(stim) if edges is None else min(edges, len(stim))
    for edge in range(count):
        pn_out.append(model.step(stim[edge]))
        reads = []
        while position < len(pending) and pending[position]["edge"] == edge:
            event = pending[position]
            position += 1
            if event["op"] == OP_READ:
                reads.append(event)
                continue
            if not model.apply_event(event):
                problems.append("edge %d: write to 0x%03x answered SLVERR" % (edge, event["addr"]))
        # A read sees a write accepted at the same edge
        for event in reads:
            data, okay = model.read(event["addr"])
            if not okay or data != event["data"]:
                problems.append("edge %d: read of 0x%03x gives %08x %s, the event expects %08x" % (
                    edge, event["addr"], data, "OKAY" if okay else "SLVERR", event["data"]))
        if on_edge is not None:
            on_edge(model, edge)
    return model, pn_out, problems


def check_case(name):
    """Replay a case folder and compare every output file. Returns a list of problems."""
    case = load_case(name)
    channels = len(case["outputs"])
    model, pn_out, problems = run(case["stim"], case["events"], channels, form=case["form"],
                                  control_reset=case["control_reset"])
    if pn_out != case["pn"]:
        first = next((edge for edge, (a, b) in enumerate(zip(pn_out, case["pn"])) if a != b), min(len(pn_out), len(case["pn"])))
        problems.append("pn_out differs first after edge %d" % first)
    for index, channel in enumerate(model.channels):
        if channel.h3.outputs != case["outputs"][index]:
            problems.append("output samples of channel %d differ" % index)
    chirps = [encode_chirp(entry) for entry in model.chirp.log]
    if chirps != case["chirps"]:
        problems.append("chirp list differs")
    return problems


# Trace

def trace_line(model, edge, index):
    channel = model.channels[index]
    capture = channel.capture
    correlator = channel.correlator
    combiner = channel.combiner
    lms = channel.lms

    def vector(values, bits):
        return ",".join(hex_field(value, bits) for value in values)

    fields = [
        "%6d" % edge,
        "code=" + vector(capture.code, 5),
        "x=" + vector(correlator.x, 14),
        "y=" + vector(combiner.y, 14),
        "d=" + hex_field(channel.cic.d, 14),
        "pn=%d" % channel.pn.pn,
        "r=" + hex_field(lms.r, 14),
        "sign=%d" % lms.negative,
        "u=%d" % lms.update,
        "taps=" + vector(lms.taps, 24),
        "est_a=" + vector(correlator.est_a, 24),
        "est_b=" + vector(correlator.est_b, 24),
        "off=" + hex_field(combiner.offset, 24),
        "gain=" + hex_field(combiner.gain, 24),
        "v1=" + hex_field(channel.h1.output, 16),
        "v2=" + hex_field(channel.h2.output, 17),
        "v3=" + hex_field(channel.h3.output, 18),
        "strobe=%d" % channel.h3.strobe,
    ]
    return " ".join(fields)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay or trace a case of gaibandha_cal through the model.")
    parser.add_argument("--trace", metavar="CASE", help="case name under tests/cases, or a case folder")
    parser.add_argument("--channel", type=int, default=0, help="channel to trace")
    parser.add_argument("--edges", default="0:40", help="first and last edge to print, both included, as A:B")
    parser.add_argument("--check", metavar="CASE", nargs="+", help="replay cases and compare them with their files")
    args = parser.parse_args(argv)

    if args.check:
        failed = 0
        for name in args.check:
            problems = check_case(name)
            for problem in problems:
                print("%s: %s" % (name, problem))
            print("%s: %s" % (name, "FAIL" if problems else "PASS"))
            failed += bool(problems)
        return 1 if failed else 0

    if args.trace:
        first, last = (int(part) for part in args.edges.split(":"))
        case = load_case(args.trace)
        channels = len(case["outputs"])
        if not 0 <= args.channel < channels:
            parser.error("channel %d is not in the case" % args.channel)
        print("# after each edge, channel %d; values in hex, two's complement of their width" % args.channel)

        def show(model, edge):
            if first <= edge <= last:
                print(trace_line(model, edge, args.channel))

        _, _, problems = run(case["stim"], case["events"], channels, show, last + 1, case["form"], case["control_reset"])
        for problem in problems:
            print("# " + problem)
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
