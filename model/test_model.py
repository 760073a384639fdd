#!/usr/bin/env python3
"""Self-checks of the model. Runs under pytest or as a plain script."""

import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gaibandha_model as gm  # noqa: E402
from modulator import ChannelModulator, mod_sel_word  # noqa: E402

LEVEL_EST = 1 << 19
LEVEL_ELEMENT = 1 << 25
CONTROL_CAPTURE = 0x001
CONTROL_PN = 0x010
CONTROL_ELEM = 0x100
CONTROL_LMS = 0x200
CONTROL_COMB = 0x400


def run_channel(edges, source, writes=(), on_edge=None):
    """One channel with its modulator. writes holds (edge, address, data), edge < 0 before reset ends."""
    model = gm.GaibandhaCal(1)
    for edge, address, data in writes:
        if edge < 0:
            assert model.write(address, data)
    history = []
    for edge in range(edges):
        pn = model.step(mod_sel_word([source.select(edge, history)]))
        history.append(pn & 1)
        for when, address, data in writes:
            if when == edge:
                assert model.write(address, data)
        if on_edge is not None:
            on_edge(model, edge)
    return model


def fitted_amplitude(samples, frequency, rate):
    """Least-squares amplitude of a sine of known frequency."""
    count = len(samples)
    sums = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for index, value in enumerate(samples):
        angle = 2.0 * math.pi * frequency * index / rate
        basis = (math.sin(angle), math.cos(angle), 1.0)
        for row in range(3):
            right[row] += basis[row] * value
            for column in range(3):
                sums[row][column] += basis[row] * basis[column]
    # Gaussian elimination on the 3 x 3 normal equations
    for pivot in range(3):
        for row in range(pivot + 1, 3):
            factor = sums[row][pivot] / sums[pivot][pivot]
            for column in range(pivot, 3):
                sums[row][column] -= factor * sums[pivot][column]
            right[row] -= factor * right[pivot]
    solution = [0.0] * 3
    for row in (2, 1, 0):
        solution[row] = (right[row] - sum(sums[row][column] * solution[column] for column in range(row + 1, 3))) / sums[row][row]
    return math.hypot(solution[0], solution[1])


# (a) perfect DAC

def test_perfect_dac_estimates_stay_near_zero():
    amplitude = 12.0
    frequency = 2.5e6
    source = ChannelModulator(seed=11, amplitude=amplitude, frequency=frequency, mismatch=0.0, pn_gain=0.0)
    worst = [0]

    def watch(model, edge):
        correlator = model.channels[0].correlator
        assert sum(correlator.est_a) == 0 and sum(correlator.est_b) == 0, "estimates no longer add to zero at edge %d" % edge
        worst[0] = max(worst[0], max(abs(value) for value in correlator.est_a + correlator.est_b))

    model = run_channel(3000, source, [(-8, gm.ADDRESS_CONTROL, CONTROL_ELEM)], watch)
    assert worst[0] < LEVEL_ELEMENT // 10, "an element estimate reached %.3f of a level" % (worst[0] / LEVEL_ELEMENT)

    # The output keeps the input's amplitude
    outputs = model.channels[0].h3.outputs[100:]
    measured = fitted_amplitude(outputs, frequency, 20e6) / (1 << 13)
    assert abs(measured / amplitude - 1.0) < 0.03, "output amplitude %.2f levels for %.2f in" % (measured, amplitude)


# (b) PN disabled

def test_pn_disabled_residual_is_cic_sample_and_taps_hold():
    source = ChannelModulator(seed=12, amplitude=2.0, pn_gain=0.3)
    switch_off = 1500
    control = CONTROL_CAPTURE | CONTROL_ELEM | CONTROL_LMS | CONTROL_COMB
    d_after = {}
    r_after = {}
    taps_after = {}

    def watch(model, edge):
        channel = model.channels[0]
        d_after[edge] = channel.cic.d
        r_after[edge] = channel.lms.r
        taps_after[edge] = list(channel.lms.taps)

    run_channel(2200, source, [(-8, gm.ADDRESS_CONTROL, control | CONTROL_PN),
                               (switch_off, gm.ADDRESS_CONTROL, control)], watch)
    assert any(taps_after[switch_off]), "taps never moved while PN was on"

    # The enable is in effect from switch_off + 2, so sample n is inactive from n = switch_off + 13 on
    first_inactive = switch_off + 13
    for n in range(first_inactive, 2200 - 4):
        assert r_after[n + 4] == d_after[n], "residual %d differs from CIC sample %d" % (n, n)
    # The last active sample updates the taps at its edge n + 5
    for edge in range(first_inactive + 4, 2200):
        assert taps_after[edge] == taps_after[first_inactive + 4], "taps moved at edge %d" % edge
    assert any(r_after[n + 4] != d_after[n] for n in range(switch_off - 200, switch_off)), \
        "no cancellation while PN was on"


# (c) combiner offset

def combiner_offset(b_offset, edges=3000):
    source = ChannelModulator(seed=13, amplitude=9.0, b_offset=b_offset, pn_gain=0.0)
    control = CONTROL_CAPTURE | CONTROL_COMB
    model = run_channel(edges, source, [(-16, gm.ADDRESS_STEP, 0x08010C08), (-8, gm.ADDRESS_CONTROL, control)])
    return model.channels[0].combiner.offset


def test_combiner_offset_moves_toward_b_offset():
    target = 0.2 * LEVEL_EST
    offset = combiner_offset(0.2)
    assert 0.5 * target < offset < 1.5 * target, "offset %d for a target of %d" % (offset, target)


# (d) padded last word

def chirp_beats(chirp_length, edges=200):
    source = ChannelModulator(seed=14)
    model = run_channel(edges, source, [(-16, gm.ADDRESS_CHIRP_LENGTH, chirp_length - 1),
                                        (-8, gm.ADDRESS_CONTROL, CONTROL_CAPTURE)])
    entry = model.chirp.log[0]
    samples = model.channels[0].h3.outputs[entry["first_sample"]:entry["first_sample"] + entry["length_m1"] + 1]
    words = [gm.stored_word(entry["seq"], sample) for sample in samples]
    return gm.stream_beats(words), samples


def test_odd_chirp_length_pads_last_word():
    beats, samples = chirp_beats(5)
    assert len(beats) == 3
    assert [keep for _, keep, _ in beats] == [0xFF, 0xFF, 0x0F]
    assert [last for _, _, last in beats] == [False, False, True]
    data = beats[-1][0]
    assert data >> 32 == 0, "upper word of the padded beat is not zero"
    assert (data >> 18) & 1 == 1 and gm.to_signed(data & 0x3FFFF, 18) == samples[4]
    for data, _, _ in beats[:2]:
        assert (data >> 18) & 1 and (data >> 50) & 1, "a full beat lacks a valid bit"


# (e) rounding and saturation

def test_rounding_and_saturation_edges():
    assert gm.rnd(1, 1) == 1
    assert gm.rnd(-1, 1) == 0
    assert gm.rnd(-3, 1) == -1
    assert gm.rnd(3, 1) == 2
    assert gm.rnd(127, 8) == 0
    assert gm.rnd(128, 8) == 1
    assert gm.rnd(-128, 8) == 0
    assert gm.rnd(-129, 8) == -1
    assert gm.rnd(-(1 << 40), 15) == -(1 << 25)
    assert gm.rnd(-5, 0) == -5 and gm.rnd(7, 0) == 7
    assert gm.sat(8191, 14) == 8191
    assert gm.sat(8192, 14) == 8191
    assert gm.sat(-8192, 14) == -8192
    assert gm.sat(-8193, 14) == -8192
    assert gm.sat((1 << 23) + 5, 24) == (1 << 23) - 1
    assert gm.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert gm.sat(131072, 18) == 131071
    assert gm.sgn(0) == 0 and gm.sgn(-7) == -1 and gm.sgn(3) == 1
    assert gm.to_signed(0x3FFFF, 18) == -1 and gm.to_signed(0x1FFFF, 18) == 131071


# (f) LMS loop latency

def test_lms_sample_updates_taps_five_edges_after_entry():
    lms = gm.LmsCanceller()
    sample = 40
    value = 1234
    on = gm.Config(CONTROL_LMS, gm.STEP_RESET)
    off = gm.Config(0, gm.STEP_RESET)
    pn_history = tuple((index * 7 + 3) % 5 < 2 for index in range(gm.PN_HISTORY))
    active_history = (1,) * gm.PN_HISTORY
    taps_after = {}
    l1_after = {}
    for edge in range(sample + 10):
        d = value if edge - 1 == sample else 0
        # adapt_lms is in effect only at edge sample + 4, so no other sample updates
        config = on if edge == sample + 4 else off
        lms.step(d, pn_history, active_history, config)
        taps_after[edge] = list(lms.taps)
        l1_after[edge] = lms.l1[0]
    assert l1_after[sample + 1] == value
    assert taps_after[sample + 4] == [0] * gm.LMS_TAPS
    step = 1 << (23 - 12)
    expected = [step if bit else -step for bit in pn_history[gm.PN_DELAY:gm.PN_DELAY + gm.LMS_TAPS]]
    assert taps_after[sample + 5] == expected
    entry_to_update = (sample + 5) - (sample + 1) + 1
    assert entry_to_update == 5 <= 7


# Register file

def test_register_file_strobes_errors_and_zero_seed():
    registers = gm.AxilRegisters(4)
    assert registers.read(gm.ADDRESS_ID) == 0x47434104
    assert registers.write(gm.ADDRESS_STEP, 0xFFFFFF0B, 0x1)
    assert registers.write(gm.ADDRESS_STEP, 0x00001500, 0x2)
    assert registers.read(gm.ADDRESS_STEP) == 0x0808150B
    assert registers.write(gm.ADDRESS_CONTROL, 0xFFFFFFFF)
    assert registers.read(gm.ADDRESS_CONTROL) == 0x7F1
    assert registers.write(gm.ADDRESS_CHIRP_LENGTH, 0x12345678, 0xE)
    assert registers.read(gm.ADDRESS_CHIRP_LENGTH) == 0xFF
    for address in (gm.ADDRESS_ID, gm.ADDRESS_STATUS, gm.ADDRESS_DROPS, gm.ADDRESS_CHIRPS, 0x01C, 0x030, 0x400):
        assert not registers.write(address, 0xFFFFFFFF), "write to 0x%03x accepted" % address
    assert registers.write(gm.ADDRESS_PN_SEED + 4, 0)
    assert registers.read(gm.ADDRESS_PN_SEED + 4) == 0x400002
    # A byte write that would leave zero is ignored as well
    assert registers.write(gm.ADDRESS_PN_SEED + 8, 0x000001)
    assert registers.write(gm.ADDRESS_PN_SEED + 8, 0, 0x1)
    assert registers.read(gm.ADDRESS_PN_SEED + 8) == 0x000001

    model = gm.GaibandhaCal(gm.NUM_CHANNELS)
    for address in (0x01C, 0x47C, 0x4BC, 0x4C8, 0x800, 0xFFC):
        assert model.read(address) == (0, False), "read of 0x%03x answered OKAY" % address
    assert model.read(0x4C4 + 0x100 * (gm.NUM_CHANNELS - 1)) == (0, True)


# Reset value of CONTROL

def held_estimates(model):
    channel = model.channels[0]
    return (list(channel.lms.taps), list(channel.correlator.est_a), list(channel.correlator.est_b),
            channel.combiner.offset, channel.combiner.gain)


def hold_across_axil_reset(control_reset):
    """Estimates after a hold and after a reset of the axil_clk domain alone that writes CONTROL back."""
    source = ChannelModulator(seed=13, amplitude=9.0, noise=1.0, mismatch=0.01, b_offset=0.1, pn_gain=0.1)
    model = gm.GaibandhaCal(1, gm.REMAINDER, control_reset)
    held = CONTROL_CAPTURE | CONTROL_PN
    assert model.write(gm.ADDRESS_STEP, 0x05051404)
    assert model.write(gm.ADDRESS_CONTROL, CONTROL_PN | CONTROL_ELEM | CONTROL_LMS | CONTROL_COMB)
    history = []
    snapshots = {}
    for edge in range(3000):
        pn = model.step(mod_sel_word([source.select(edge, history)]))
        history.append(pn & 1)
        if edge == 2000:
            assert model.write(gm.ADDRESS_STEP, 0x07071606)
            assert model.write(gm.ADDRESS_CONTROL, held)
        elif edge == 2200:
            snapshots["held"] = held_estimates(model)
            model.reset_axil()
        elif edge == 2208:
            assert model.write(gm.ADDRESS_CONTROL, held)
        elif edge == 2216:
            assert model.write(gm.ADDRESS_STEP, 0x07071606)
    snapshots["after"] = held_estimates(model)
    return snapshots


def test_control_reset_of_each_level():
    assert gm.GaibandhaCal(gm.NUM_CHANNELS).read(gm.ADDRESS_CONTROL) == (gm.CONTROL_RESET, True)
    assert gm.GaibandhaCal(4).read(gm.ADDRESS_CONTROL) == (gm.CONTROL_RESET_CLEAR, True)
    model = gm.GaibandhaCal(gm.NUM_CHANNELS, gm.REMAINDER, gm.CONTROL_RESET_CLEAR)
    assert model.write(gm.ADDRESS_CONTROL, 0x771)
    model.reset_axil()
    assert model.read(gm.ADDRESS_CONTROL) == (gm.CONTROL_RESET_CLEAR, True)

    # With the adapt bits clear from reset a held calibration survives the reset, and with them set it does not
    clear = hold_across_axil_reset(gm.CONTROL_RESET_CLEAR)
    assert any(clear["held"][0]) and any(clear["held"][1]), "the estimates never moved"
    assert clear["after"] == clear["held"], "an estimate moved with CONTROL reset to 0"
    released = hold_across_axil_reset(gm.CONTROL_RESET)
    assert released["held"] == clear["held"]
    assert released["after"] != released["held"], "no estimate moved with CONTROL reset to 0x700"


# Register model against a direct evaluation of the formulas

def formula_values(stim, writes, edges):
    """Evaluate every quantity as the formulas index it by edge, without pipelines."""
    registers = gm.AxilRegisters(1)
    for edge, address, data in writes:
        if edge < 0:
            registers.write(address, data)
    axil = {-1: (registers.config(), registers.seed[0])}
    for edge in range(edges):
        for when, address, data in writes:
            if when == edge:
                registers.write(address, data)
        axil[edge] = (registers.config(), registers.seed[0])

    def effect(edge):
        return gm.Config() if edge == 0 else axil[edge - 2][0]

    def capture(edge):
        if edge < 0:
            return (0, 0, 0, 0)
        return tuple((stim[edge] >> (15 * k)) & 0x7FFF for k in range(4))

    decode = {}

    def decoded(edge):
        if edge < 0:
            return None
        if edge not in decode:
            select = capture(edge - 1)
            decode[edge] = {"select": select, "code": [2 * gm.popcount(word) - 15 for word in select]}
        return decode[edge]

    zero4 = (0, 0, 0, 0)
    est = {-1: ([0] * 15, [0] * 15)}
    x = {}
    y = {}
    offset = {-1: 0}
    gain = {-1: 0}
    acc = {-1: (0, 0)}
    d = {}
    lfsr = {-1: 0}
    pn = {}
    act = {}
    taps = {-1: [0] * 16}
    residual = {}
    update = {}

    def get(table, edge, default):
        return table[edge] if edge >= 0 else default

    def cycle_terms(cycle):
        """Selects, codes and applied corrections of the decode register after edge `cycle`."""
        source = decoded(cycle)
        if source is None:
            return {"select": (0, 0, 0, 0), "code": (0, 0, 0, 0), "applied": (0, 0, 0, 0)}
        tables = est[cycle]
        applied = tuple(gm.rnd(sum(tables[k & 1][e] for e in range(15) if (source["select"][k] >> e) & 1), 16)
                        for k in range(4))
        return {"select": source["select"], "code": source["code"], "applied": applied}

    for t in range(edges):
        config = effect(t)

        # PN
        seed = axil[t - 1][1]
        if config.pn_enable & 1:
            register = lfsr[t - 1]
            pn[t] = (register >> 22) & 1
            lfsr[t] = ((register << 1) & gm.LFSR_MASK) | (((register >> 22) ^ (register >> 17)) & 1)
            act[t] = 1
        else:
            lfsr[t] = seed
            pn[t] = 0
            act[t] = 0

        # Corrected samples after edge t come from the decode register and estimates after t - 3
        source = decoded(t - 3)
        if source is None:
            x[t] = zero4
        else:
            values = []
            for k in range(4):
                table = est[t - 3][k & 1] if t - 3 >= -1 else [0] * 15
                corr = sum(table[e] for e in range(15) if (source["select"][k] >> e) & 1)
                values.append(gm.sat(source["code"][k] * 512 - gm.rnd(corr, 16), 14))
            x[t] = tuple(values)

        # Matched samples after edge t from x after t - 4
        xs = get(x, t - 4, zero4)
        shift = get(offset, t - 4, 0) >> 10
        gain_q = get(gain, t - 4, 0) >> 8
        matched = list(xs)
        for k in (1, 3):
            b = xs[k] - shift
            matched[k] = gm.sat(b + gm.rnd(b * gain_q, 15), 14)
        y[t] = tuple(matched)

        # Combiner estimates
        previous = get(y, t - 1, zero4)
        error_offset = previous[0] + previous[2] - previous[1] - previous[3]
        error_gain = abs(previous[0]) + abs(previous[2]) - abs(previous[1]) - abs(previous[3])
        acc_offset, acc_gain = acc[t - 1]
        offset[t] = offset[t - 1]
        gain[t] = gain[t - 1]
        if t % 256 == 255:
            if config.adapt_comb:
                offset[t] = gm.sat(offset[t] - gm.sgn(acc_offset + error_offset) * (1 << (15 - config.offset_shift)), 24)
                gain[t] = gm.sat(gain[t] + gm.sgn(acc_gain + error_gain) * (1 << (15 - config.gain_shift)), 24)
            acc[t] = (0, 0)
        else:
            acc[t] = (acc_offset + error_offset, acc_gain + error_gain)

        # CIC register after t from matched samples after t - 2 to t - 5
        samples = []
        for back in (2, 3, 4):
            vector = get(y, t - back, zero4)
            samples += [vector[3], vector[2], vector[1], vector[0]]
        samples.append(get(y, t - 5, zero4)[3])
        d[t] = gm.sat(gm.rnd(sum(h * z for h, z in zip(gm.CIC_TAPS, samples)), 8), 14)

        # Residual r(n) after edge n + 4
        n = t - 4
        bits = [get(pn, n - 11 - k, 0) for k in range(16)]
        active = all(get(act, n - 11 - k, 0) for k in range(16))
        weights = taps[n + 1] if n + 1 >= -1 else [0] * 16
        total = sum(w if bit else -w for w, bit in zip(weights, bits))
        sample_d = get(d, n, 0)
        residual[n] = gm.sat(sample_d - gm.rnd(total, 8), 14) if active else sample_d
        update[n] = (active and config.adapt_lms, bits)

        # Taps after edge t from sample t - 5
        taps[t] = list(taps[t - 1])
        flag, bits = update.get(t - 5, (False, None))
        if flag:
            step = 1 << (23 - min(config.lms_shift, 23))
            sign = -1 if residual[t - 5] < 0 else 1
            taps[t] = [gm.sat(w + sign * (1 if bit else -1) * step, 24) for w, bit in zip(taps[t - 1], bits)]

        # Element estimates after edge t from the cycle whose decode register is after edge t - 6
        est[t] = (list(est[t - 1][0]), list(est[t - 1][1]))
        cycle = t - 6
        if config.adapt_elem and cycle >= 0:
            shift = effect(cycle + 4).elem_shift
            this = cycle_terms(cycle)
            last = cycle_terms(cycle - 1)
            applied = this["applied"]
            before = last["applied"]
            errors = (512 * this["code"][0] - 2 * before[2] + before[0],
                      512 * this["code"][1] - 2 * before[3] + before[1],
                      512 * this["code"][2] - 2 * applied[0] + before[2],
                      512 * this["code"][3] - 2 * applied[1] + before[3])
            scaled = [gm.sat(error, 16) if shift == 0 else (gm.sat(error, 16) + (1 << (shift - 1))) >> shift
                      for error in errors]
            # The sample before sample 0 of a modulator is sample 2 of the cycle before
            prior = (last["select"][2], last["select"][3], this["select"][0], this["select"][1])
            for m in (0, 1):
                for e in range(15):
                    step = 0
                    for k in (m, m + 2):
                        step += scaled[k] * (15 * ((prior[k] >> e) & 1) - gm.popcount(prior[k]))
                    est[t][m][e] = gm.sat(est[t][m][e] + step, 24)

    # Halfbands
    def halfband(inputs, count, shift, bits):
        outputs = []
        for index in range(count):
            total = sum(h * inputs[2 * index - j] for j, h in enumerate(gm.HALFBAND_TAPS) if 2 * index - j >= 0)
            outputs.append(gm.sat(gm.rnd(total, shift), bits))
        return outputs

    v3_count = (edges - 1 - 16) // 8 + 1
    r_list = [residual[n] for n in range(0, 8 * v3_count)]
    v1 = halfband(r_list, 4 * v3_count, 7, 16)
    v2 = halfband(v1, 2 * v3_count, 8, 17)
    v3 = halfband(v2, v3_count, 8, 18)
    return {"x": x, "y": y, "d": d, "pn": pn, "residual": residual, "taps": taps, "est": est,
            "offset": offset, "gain": gain, "v3": v3}


def test_register_model_matches_formulas():
    edges = 1400
    source = ChannelModulator(seed=15, amplitude=6.0, b_offset=0.3, b_gain=0.02, pn_gain=0.3)
    writes = [(-16, gm.ADDRESS_STEP, 0x02020604), (-8, gm.ADDRESS_CONTROL, 0x7F1),
              (300, gm.ADDRESS_STEP, 0x01010905), (700, gm.ADDRESS_CONTROL, 0x701),
              (800, gm.ADDRESS_PN_SEED, 0x155AA5), (900, gm.ADDRESS_CONTROL, 0x7F1),
              (1000, gm.ADDRESS_STEP, 0x01010900),
              (1100, gm.ADDRESS_CONTROL, 0x0F1), (1202, gm.ADDRESS_CONTROL, 0x7F1)]
    stim = []
    seen = {}

    def watch(model, edge):
        channel = model.channels[0]
        seen[edge] = (channel.correlator.x, channel.combiner.y, channel.cic.d, channel.pn.pn, channel.lms.r,
                      list(channel.lms.taps), channel.correlator.est_a, channel.correlator.est_b,
                      channel.combiner.offset, channel.combiner.gain)

    class Recorder:
        def select(self, edge, history):
            masks = source.select(edge, history)
            stim.append(mod_sel_word([masks]))
            return masks

    model = run_channel(edges, Recorder(), writes, watch)
    formulas = formula_values(stim, writes, edges)
    for edge in range(edges):
        x, y, d, pn, r, taps, est_a, est_b, offset, gain = seen[edge]
        assert x == formulas["x"][edge], "x after edge %d" % edge
        assert y == formulas["y"][edge], "y after edge %d" % edge
        assert d == formulas["d"][edge], "d after edge %d" % edge
        assert pn == formulas["pn"][edge], "pn after edge %d" % edge
        if edge >= 4:
            assert r == formulas["residual"][edge - 4], "r after edge %d" % edge
        assert taps == formulas["taps"][edge], "taps after edge %d" % edge
        assert [list(est_a), list(est_b)] == [list(table) for table in formulas["est"][edge]], "estimates after edge %d" % edge
        assert offset == formulas["offset"][edge] and gain == formulas["gain"][edge], "combiner after edge %d" % edge
    assert model.channels[0].h3.outputs == formulas["v3"]
    assert any(formulas["offset"][edge] for edge in range(edges)) and any(any(t) for t in formulas["taps"].values())
    # The element corrections must reach x, or the rounding of U1 and E3 goes unchecked
    assert any(value % 512 for edge in range(edges) for value in formulas["x"][edge]), "no element correction reached x"


# LMS target of the calibration studies

def test_leakage_taps_match_hand_sums():
    from study_common import leakage_taps
    taps = leakage_taps(pn_gain=0.15, pn_filter=(0.6, 0.3, 0.1))
    # Tap 0 sees only the first edge of the lag-0 weight, smoothed by 1/2, 3/4, 7/8 and 15/16 under CIC taps 20, 10, 4, 1
    tap0 = 0.15 * 0.6 * (0.5 * 20 + 0.75 * 10 + 0.875 * 4 + 0.9375 * 1) / 256 * (1 << 17)
    assert abs(taps[0] - tap0) < 1e-6, "tap 0 is %.3f, by hand %.3f" % (taps[0], tap0)
    # The chain has unit gain at DC, so the taps add up to the leakage gain
    assert abs(sum(taps) - 0.15 * (1 << 17)) < 1e-6
    # Past the filter's last lag only the smoother's tail is left, which falls by 1/2 per sample
    for k in range(5, 12):
        assert abs(taps[k + 1] * 16 - taps[k]) < 1e-6 * taps[k], "tap %d is not 1/16 of tap %d" % (k + 1, k)


# The committed case files agree with the model

# Element update forms

def run_selects(form, patterns, writes=()):
    """One channel fed with select patterns. writes holds (edge, address, data), edge < 0 before reset ends."""
    model = gm.GaibandhaCal(1, form)
    for edge, address, data in writes:
        if edge < 0:
            assert model.write(address, data)
    for edge, pattern in enumerate(patterns):
        model.step(mod_sel_word([pattern]))
        for when, address, data in writes:
            if when == edge:
                assert model.write(address, data)
    return model


def step_word(elem_shift):
    return (gm.STEP_RESET & ~0xF) | elem_shift


def test_small_loop_errors_move_the_estimates_in_the_remainder_form_only():
    # Elements 0 to 7 in every sample give code +1 and a loop error of +512, which the rounding by 2^11 drops
    eight = (1 << 8) - 1
    patterns = [(eight,) * 4] * 2000
    writes = [(-16, gm.ADDRESS_STEP, step_word(11)), (-8, gm.ADDRESS_CONTROL, CONTROL_CAPTURE | CONTROL_ELEM)]
    rounded = run_selects(gm.ROUNDED, patterns, writes).channels[0].correlator
    assert rounded.est_a == [0] * gm.ELEMENTS and rounded.est_b == [0] * gm.ELEMENTS, "the rounded form moved"

    remainder = run_selects(gm.REMAINDER, patterns, writes).channels[0].correlator
    for name, table in (("A", remainder.est_a), ("B", remainder.est_b)):
        selected = set(table[:8])
        others = set(table[8:])
        assert len(selected) == 1 and len(others) == 1, "%s: %r" % (name, table)
        assert table[0] > 0 and table[8] < 0 and sum(table) == 0, "%s: %r" % (name, table)
        # One step of +7 or -8 for every 2048 of loop error, from 3,992 samples of +512 after the first edges
        assert 900 <= table[0] // 7 <= 1000, "%s: %d steps" % (name, table[0] // 7)


class RecordedCorrelator(gm.ElementCorrelator):
    """The remainder form with every shift, loop error and quotient that its U2 uses kept."""

    def divided(self, error):
        quotient, remainder = super().divided(error)
        self.log.append((self.shift, [gm.sat(value, gm.ERROR_BITS) for value in error], quotient))
        return quotient, remainder


def test_remainder_form_loses_no_loop_error():
    # Random selects, with elem_shift raised and lowered while the estimates adapt
    rng = random.Random(5)
    patterns = [tuple(sum(1 << e for e in rng.sample(range(gm.ELEMENTS), rng.randint(2, 13))) for _ in range(4))
                for _ in range(3000)]
    writes = [(-16, gm.ADDRESS_STEP, step_word(9)), (-8, gm.ADDRESS_CONTROL, CONTROL_CAPTURE | CONTROL_ELEM),
              (800, gm.ADDRESS_STEP, step_word(15)), (1200, gm.ADDRESS_STEP, step_word(3)),
              (2000, gm.ADDRESS_STEP, step_word(13)), (2400, gm.ADDRESS_STEP, step_word(5))]
    model = gm.GaibandhaCal(1, gm.REMAINDER)
    correlator = model.channels[0].correlator
    correlator.__class__ = RecordedCorrelator
    correlator.log = []
    for edge, address, data in writes:
        if edge < 0:
            assert model.write(address, data)
    for edge, pattern in enumerate(patterns):
        model.step(mod_sel_word([pattern]))
        for when, address, data in writes:
            if when == edge:
                assert model.write(address, data)

    # Sum of e 2^sh and the last remainder against the sum of the loop errors, per modulator
    shifts = set(shift for shift, _, _ in correlator.log)
    assert {9, 15, 3, 13, 5} <= shifts, "shifts used: %r" % sorted(shifts)
    for modulator in (0, 1):
        kept = sum(quotient[k] << shift for shift, _, quotient in correlator.log for k in (modulator, modulator + 2))
        error = sum(values[k] for _, values, _ in correlator.log for k in (modulator, modulator + 2))
        assert kept + correlator.remainder[modulator] == error, "modulator %d loses %d" % (
            modulator, error - kept - correlator.remainder[modulator])
        assert 0 <= correlator.remainder[modulator] < (1 << correlator.log[-1][0])
    assert any(correlator.est_a) and any(correlator.est_b)


def case_folders(folder):
    """Folders holding a stim.hex, the case sets of other channel counts (x4) included."""
    found = []
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        if not os.path.isdir(path):
            continue
        if os.path.exists(os.path.join(path, "stim.hex")):
            found.append(path)
        else:
            found += case_folders(path)
    return found


def test_case_files_replay():
    root = os.path.normpath(gm.CASES_FOLDER)
    folders = case_folders(root)
    assert folders, "no case folders"
    assert os.path.join(root, "x4", "workload") in folders, "no four-channel case set"
    assert os.path.join(root, "eco", "element_dead_zone") in folders, "no case set of release 1.2"
    assert all(gm.read_form(folder) == gm.REMAINDER for folder in folders if os.path.basename(os.path.dirname(folder)) == "eco"), \
        "a case of release 1.2 does not name the remainder form"
    for folder in folders:
        case_set = os.path.basename(os.path.dirname(folder))
        want = gm.CONTROL_RESET_CLEAR if case_set == "eco" else None
        assert gm.read_control_reset(folder) == want, "%s names the wrong reset value of CONTROL" % folder
    assert os.path.join(root, "x4", "reset_axil_hold") in folders and os.path.join(root, "eco", "reset_axil_hold") in folders
    assert os.path.join(root, "reset_axil_hold") not in folders, "the released set has the case of the CONTROL reset"
    for folder in folders:
        problems = gm.check_case(folder)
        assert not problems, "%s: %s" % (os.path.relpath(folder, root), "; ".join(problems))


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL " + name)
            traceback.print_exc()
        else:
            passed += 1
            print("PASS " + name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
