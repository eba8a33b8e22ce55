"""Checks of the reference model against mathematics and against the specification's own examples.

The CORDIC tolerances are those of the specified arithmetic itself: the 16-entry
arc tangent table in whole units of 2^-16 turn leaves up to 9 units of phase
error and 0.2% of magnitude.
"""

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import loops  # noqa: E402
from block import PilotFields  # noqa: E402
import registers as regs  # noqa: E402
from session import GUARD_RATIO, THRESHOLD, Session  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel  # noqa: E402


GUARD_THRESHOLD_ISDB = THRESHOLD[ISDB]


def turn_error(a, b):
    """Difference of two phases in 2^-16 turn, folded into half a turn."""
    return (a - b + 32768) % 65536 - 32768


# Tables

def test_atan_table_matches_its_definition():
    expected = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    assert arith.ATAN == expected


def test_cordic_gain():
    gain = 1.0
    for i in range(16):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    assert gain == pytest.approx(arith.CORDIC_GAIN, abs=1e-5)
    assert arith.GAIN_COMP == round(2 / gain ** 2 * 32768)


# CORDICs

def test_vectoring_cordic_against_atan2():
    rng = np.random.default_rng(1)
    for _ in range(4000):
        i, q = (int(v) for v in rng.integers(-32768, 32768, 2))
        if abs(i) + abs(q) < 64:
            continue
        magnitude, phase = arith.cordic_vector(i, q)
        exact_phase = round(math.atan2(q, i) / (2 * math.pi) * 65536) % 65536
        exact_magnitude = arith.CORDIC_GAIN * math.hypot(i, q) / 2
        assert abs(turn_error(phase, exact_phase)) <= 12
        assert abs(magnitude - exact_magnitude) <= 4 + 3e-3 * exact_magnitude


def test_vectoring_cordic_axes():
    for i, q, turn in ((1000, 0, 0), (0, 1000, 16384), (-1000, 0, 32768), (0, -1000, 49152)):
        assert abs(turn_error(arith.cordic_vector(i, q)[1], turn)) <= 12


def test_rotation_cordic_against_cos_sin():
    rng = np.random.default_rng(2)
    for _ in range(4000):
        gain = int(rng.integers(0, 40000))
        angle = int(rng.integers(0, 65536))
        i, q = arith.cordic_rotate(gain, angle)
        radius = gain * arith.CORDIC_GAIN
        turn = 2 * math.pi * angle / 65536
        assert abs(i - max(-32768, min(32767, radius * math.cos(turn)))) <= 4 + 6e-4 * radius
        assert abs(q - max(-32768, min(32767, radius * math.sin(turn)))) <= 4 + 6e-4 * radius


def test_cell_survives_vectoring_and_rotation():
    rng = np.random.default_rng(3)
    for _ in range(2000):
        i, q = (int(v) for v in rng.integers(-20000, 20000, 2))
        entry = arith.bank_entry(arith.join_iq(i, q))
        out_i, out_q = arith.split_iq(arith.rotate_cell(entry, 0))
        radius = math.hypot(i, q)
        assert abs(out_i - i) <= 8 + 3e-3 * radius and abs(out_q - q) <= 8 + 3e-3 * radius


def test_rotation_saturates():
    i, q = arith.cordic_rotate(40000, 0)
    assert i == 32767 and abs(q) <= 4
    i, q = arith.cordic_rotate(40000, 32768)
    assert i == -32768 and abs(q) <= 4


# Correlator

def test_search_finds_injected_offset_on_phase_zero():
    """The ISDB-Tsb pattern is the phase-0 scattered pilots and the continual pilot."""
    standard = STANDARDS[ISDB]
    for offset in (-32, -7, 0, 13, 31):
        session = Session("search", 4)
        tx = session.transmitter(1, ISDB, Channel(offset=offset, slope=0.0005, noise=80))
        words, _ = tx.symbol(0)
        phases = [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * (512 - len(words))
        best, power = arith.search(phases, standard.pattern(), 16)
        assert best == offset
        assert arith.peak_found(power, GUARD_THRESHOLD_ISDB)


def test_search_masks_lanes_past_31():
    rows = arith.lane_offsets(24)
    offsets = [d for row in rows for d in row if d is not None]
    assert offsets == list(range(-32, 32))
    assert rows[-1][16:] == [None] * 8 and None not in rows[-1][:16]


def test_drm_search_needs_the_time_reference():
    standard = STANDARDS[DRM]
    session = Session("search", 5)
    tx = session.transmitter(1, DRM, Channel(offset=3, noise=80))
    for position, expected in ((0, True), (1, False)):
        words, _ = tx.symbol(position)
        phases = [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * (512 - len(words))
        best, power = arith.search(phases, standard.pattern(), 16)
        assert arith.peak_found(power, 1_500_000) == expected
        if expected:
            assert best == 3


# Fit

def test_fit_example_of_the_specification():
    constants = loops.fit_constants([32, 44, 56, 68], 4, 32)
    assert (constants.e, constants.m1, constants.m2, constants.m3) == (5, 46603, 3277, 11469)
    pilots = [PilotFields(k, False, False, 0, 0) for k in (32, 44, 56, 68)]
    phases = [(1000 + 50 * (k - 32)) & 0xFFFF for k in (32, 44, 56, 68)]
    estimate = loops.estimate(pilots, phases, 32, constants.fit_a, constants.fit_b, None, 0)
    assert (estimate.a, estimate.b) == (1000, 12797)


# Loops against injected offsets

def track(context_standard, channel, symbols, delay=1, gains=(1, 1, 4), tracking=(2, 3, 6), switch=6,
          slope_step=None):
    """Run one context through acquisition and tracking at a wide spacing; slope_step
    adds a timing slope once the context has acquired."""
    session = Session("loops", 7)
    session.frame = [40, 204]
    session.power_on()
    session.loading = True
    for s in (DRM, ISDB):
        for k, word in enumerate(STANDARDS[s].pattern()):
            session.write(regs.PATTERN[s] + k, word)
        words = STANDARDS[s].pilot_list()
        for q in range(4):
            for i in range(len(STANDARDS[s].pilots[q])):
                session.write(regs.pilot_entry(s, q, i), words[64 * q + i])
    session.configure_standards()
    session.loading = False
    from session import gains_word
    session.configure_context(3, context_standard, gains=gains_word(gains, tracking, switch))
    session.enable(delay=delay)
    tx = session.transmitter(3, context_standard, channel)
    tx.position = 0
    t = session.host_free + 200
    words = []
    for _ in range(symbols):
        session.burst(3, t)
        t += 6000
        context = session.block.contexts[3]
        if slope_step is not None and context.state != 0:
            tx.slope += slope_step
            slope_step = None
        if context.loop_valid:
            words.append((arith.wrap(context.ctx_freq, 24), arith.wrap(context.ctx_drift, 24)))
    return session, words


@pytest.mark.parametrize("standard, offset, fraction", [(DRM, 5, 0.2), (ISDB, -12, -0.3), (DRM, -32, 0.1),
                                                        (ISDB, 31, 0.25)])
def test_frequency_loop_converges_to_injected_fraction(standard, offset, fraction):
    guard = GUARD_RATIO[standard] / 65536
    session, words = track(standard, Channel(offset=offset, frequency=fraction, noise=40), 60)
    assert session.block.contexts[3].offset == offset
    expected = fraction * (1 + guard) * 2 ** 24
    freq = np.mean([w[0] for w in words[-10:]])
    assert abs(freq - expected) < 0.01 * 2 ** 24 * (1 + guard)


@pytest.mark.parametrize("delay", [1, 3])
def test_drift_loop_converges_to_injected_sampling_error(delay):
    xi = 3e-6
    guard = GUARD_RATIO[ISDB] / 65536
    session, words = track(ISDB, Channel(offset=2, sampling=xi, noise=20), 80, delay=delay)
    expected = xi * (1 + guard) * 2 ** 32
    drift = np.mean([w[1] for w in words[-10:]])
    assert abs(drift - expected) < 0.2 * expected


def test_guard_ratio_step_settles_at_zero_fraction():
    """d = 1 with a quarter guard and no fractional offset: the block must not send
    the guard's quarter turn a symbol west as a fraction."""
    session, words = track(ISDB, Channel(offset=1, frequency=0.0, noise=40), 50)
    assert session.block.contexts[3].offset == 1
    assert max(abs(w[0]) for w in words[-20:]) < 0.005 * 2 ** 24


def test_large_timing_slope_keeps_frequency_word_small():
    """A timing slope from acquisition on, and no frequency error. Without the shift
    term the ISDB-Tsb case would send about 0.07 turn a symbol west."""
    for standard, slope in ((ISDB, 0.03), (DRM, 0.012)):
        session, words = track(standard, Channel(offset=-3, slope=slope, noise=40), 40)
        assert session.block.contexts[3].state != 0
        assert max(abs(w[0]) for w in words[-20:]) < 0.002 * 2 ** 24


def test_history_shift_term_removes_the_slope_between_moved_pilots():
    """Scattered pilots move by t carriers a symbol. A steady slope s puts s*t
    between a pilot and its previous position, and the shift term takes it out of
    the mean history difference."""
    slope = 0.03
    pilots = [p for p in STANDARDS[ISDB].fit_pilots(1) if p.shift == 3]
    assert all(not p.no_partner for p in pilots)
    fields = [PilotFields(p.carrier, False, p.no_partner, p.shift, p.reference) for p in pilots]
    phases = [(p.reference + round(slope * 65536 * (p.carrier - 32))) & 0xFFFF for p in pilots]
    history = [arith.wrap(round(slope * 65536 * (p.carrier - p.shift - 32)), 16) for p in pilots]
    constants = loops.fit_constants([p.carrier for p in pilots], len(pilots), 32)
    sigma = round(slope * 2 ** 19)
    with_term = loops.estimate(fields, phases, 32, constants.fit_a, constants.fit_b, history, sigma)
    without_term = loops.estimate(fields, phases, 32, constants.fit_a, constants.fit_b, history, 0)
    assert with_term.m_valid
    assert abs(arith.wrap(with_term.m, 16)) <= 8
    assert abs(turn_error(without_term.m, round(slope * 3 * 65536))) <= 16
    assert abs(with_term.b - round(slope * 2 ** 24)) <= 64


def test_same_context_twice_uses_the_first_update():
    session = Session("twice", 8)
    session.frame = [8, 16]
    from cases import acquire_all, setup
    setup(session)
    session.configure_context(5, ISDB)
    session.enable()
    session.transmitter(5, ISDB, Channel(offset=0, frequency=0.1, noise=40)).position = 0
    t = acquire_all(session, {5: None}, session.host_free + 200)
    for _ in range(3):
        session.burst(5, t)
        t += 3000
    before = session.block.contexts[5].loop
    session.burst(5, t)
    after = session.block.contexts[5].loop
    assert after.count == before.count + 1


# Search ranking

def test_pair_order_follows_the_lfsr():
    """0xACE1 has bit 0 set, so context 1 ranks first after reset; the first search
    of the pair steps the register to 0x5670, which puts context 0 first."""
    from block import Block
    block = Block(STANDARDS)
    block.rw[regs.CONTROL] = regs.control_word(True, pair=True)
    for c in (0, 1, 2):
        block.rw[regs.ctx_config(c)] = regs.config_word(True, DRM)
    assert block.ranks_above(1, 0) and not block.ranks_above(0, 1)
    assert block.ranks_above(0, 2) and block.ranks_above(1, 2)
    block.step_lfsr()
    assert block.lfsr == 0x5670
    assert block.ranks_above(0, 1)
    block.rw[regs.CONTROL] = regs.control_word(True, pair=False)
    block.contexts[0].last_searched = 500
    assert block.ranks_above(1, 0)
