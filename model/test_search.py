"""The slope copies of the search, their thresholds and the DRM+ confirmation."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import false_tail  # noqa: E402
import loops  # noqa: E402
import registers as regs  # noqa: E402
from session import THRESHOLD  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel, Transmitter  # noqa: E402
from test_slope import slope_session  # noqa: E402

PATTERN = {s: STANDARDS[s].pattern() for s in (DRM, ISDB)}
DIFFERENCES = {s: sum(1 for w in PATTERN[s] if w & 0x8000) - 1 for s in (DRM, ISDB)}
WORST_PEAK = 6_200_000
BENCH_NOISE = 60


def symbol_phases(standard, slope, position, offset=3, noise=0.0, seed=1, frequency=0.0):
    tx = Transmitter(STANDARDS[standard], Channel(offset=offset, slope=slope, noise=noise,
                                                  frequency=frequency), seed)
    tx.position = position
    words, _ = tx.symbol(position)
    return [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * (512 - len(words))


def copy_power(phases, standard, d, h):
    c_cos, c_sin = arith.correlate(arith.copy_phases(phases, arith.COPY_SLOPES[h]), PATTERN[standard], d)
    return c_cos * c_cos + c_sin * c_sin


def trial_powers(phases, standard):
    """Power of every unmasked (offset, copy) of one search."""
    return [copy_power(phases, standard, d, h)
            for h in range(len(arith.COPY_SLOPES)) for d in range(-32, 32)]


def step_sum(phases, standard, q, d, slope):
    pilots = STANDARDS[standard].fit_pilots(q)
    errors = [arith.wrap(phases[p.carrier + d] - p.reference, 16) for p in pilots]
    return loops.step_coherence(pilots, errors, slope)


def confirmed(total_count):
    total, count = total_count
    return count > 0 and total >= loops.COHERENCE_SHARE * count


# Copies

def test_copy_words_follow_their_order():
    slopes = arith.COPY_SLOPES
    assert slopes[0] == 0
    assert all(slopes[h] == -slopes[h + 1] > 0 for h in range(1, len(slopes), 2))
    assert all(abs(slopes[h]) < abs(slopes[h + 2]) for h in range(1, len(slopes) - 2, 2))


def test_each_copy_peaks_at_its_own_slope():
    """A copy removes its own slope from every difference, whatever the span, so each
    copy's DRM+ peak at its slope equals copy 0's at zero slope, and it falls the same
    way on both sides of it."""
    level = copy_power(symbol_phases(DRM, 0.0, 0), DRM, 3, 0)
    for h, word in enumerate(arith.COPY_SLOPES):
        centre = word / 65536
        at_centre = copy_power(symbol_phases(DRM, centre, 0), DRM, 3, h)
        assert abs(at_centre - level) < 0.01 * level, f"copy {h}: {at_centre} against {level}"
        for side in (-0.0135, 0.0135):
            power = copy_power(symbol_phases(DRM, centre + side, 0), DRM, 3, h)
            assert power > WORST_PEAK, f"copy {h} at {centre + side:+.4f}: {power}"


def test_search_takes_the_nearest_copy_at_the_true_offset():
    """Both signs, every 0.0025 turn a carrier from -0.04 to +0.04, noise-free."""
    misses = []
    worst = None
    for step in range(-16, 17):
        slope = step * 0.0025
        for standard in (DRM, ISDB):
            phases = symbol_phases(standard, slope, 0)
            offset, copy, power = arith.search_copies(phases, PATTERN[standard], regs.LANES)
            if offset != 3 or not arith.peak_found(power, THRESHOLD[standard]):
                misses.append(f"{standard} {slope:+.4f}: offset {offset} power {power}")
            if standard == DRM:
                nearest = min(range(len(arith.COPY_SLOPES)),
                              key=lambda h: abs(arith.COPY_SLOPES[h] / 65536 - slope))
                if abs(arith.COPY_SLOPES[copy] / 65536 - slope) > abs(arith.COPY_SLOPES[nearest] / 65536 - slope) + 0.002:
                    misses.append(f"DRM+ {slope:+.4f}: copy {copy}, nearest {nearest}")
                worst = power if worst is None else min(worst, power)
    assert not misses, "; ".join(misses)
    assert worst > WORST_PEAK


def test_isdb_copies_tie_but_for_table_rounding():
    phases = symbol_phases(ISDB, 0.0, 0)
    powers = [copy_power(phases, ISDB, 3, h) for h in range(len(arith.COPY_SLOPES))]
    assert max(powers) < 1.03 * min(powers)


# Thresholds

def test_tail_methods_agree():
    for power in (2_500_000, 4_000_000, 6_000_004):
        saddle = false_tail.tail_saddlepoint(power, DIFFERENCES[DRM])
        tilted, error = false_tail.tail_tilted(power, DIFFERENCES[DRM], draws=40_000)
        assert abs(saddle - tilted) < 0.1 * tilted + 4 * error
    plain, error = false_tail.tail_plain(2_500_000, DIFFERENCES[DRM], draws=400_000)
    tilted, _ = false_tail.tail_tilted(2_500_000, DIFFERENCES[DRM], draws=40_000)
    assert abs(plain - tilted) < 4 * error + 0.05 * tilted


def test_tail_check_fails_on_a_wrong_table():
    """The saddlepoint must notice a table of another amplitude."""
    saved = false_tail.POINTS
    try:
        false_tail.POINTS = saved * 1.1
        wrong = false_tail.tail_saddlepoint(4_000_000, DIFFERENCES[DRM])
    finally:
        false_tail.POINTS = saved
    right = false_tail.tail_saddlepoint(4_000_000, DIFFERENCES[DRM])
    assert wrong > 2 * right


def false_frame_start(p_candidate, pilot_phase_share=0.25):
    """A false candidate becomes a frame start when its step sum holds: at a wrong
    offset its steps are random, at the true offset (one candidate in 64) it holds
    whenever the searched symbol's count has the pilot phase of a frame start."""
    random_pass = false_tail.step_pass(len(STANDARDS[DRM].fit_pilots(3)) - 1)
    return p_candidate * (63 / 64 * random_pass + 1 / 64 * pilot_phase_share)


def test_false_frame_start_no_more_likely_than_release_13():
    copies = len(arith.COPY_SLOPES)
    release = false_tail.per_search(false_tail.tail_saddlepoint(false_tail.RELEASE_13_POWER, DIFFERENCES[DRM]), 64)
    power = 4 * THRESHOLD[DRM] + 4
    candidate = false_tail.per_search(false_tail.tail_saddlepoint(power, DIFFERENCES[DRM]), 64 * copies)
    assert false_frame_start(candidate) < release
    assert candidate < 1e-4
    assert power < 0.85 * WORST_PEAK

    isdb_release = false_tail.per_search(false_tail.tail_saddlepoint(4 * 2_000_000 + 4, DIFFERENCES[ISDB]), 64)
    isdb = false_tail.per_search(false_tail.tail_saddlepoint(4 * THRESHOLD[ISDB] + 4, DIFFERENCES[ISDB]), 64 * copies)
    assert isdb < isdb_release


def test_false_rate_on_symbols_without_references():
    """DRM+ symbols without time references at slopes across the range: no search
    finds a peak, and the trials' powers follow the tail of random phasors."""
    rng = np.random.default_rng(5)
    powers = []
    found = 0
    for n in range(240):
        slope = float(rng.uniform(-0.04, 0.04))
        phases = symbol_phases(DRM, slope, 1 + n % 7, offset=int(rng.integers(-24, 25)),
                               noise=BENCH_NOISE, seed=1000 + n)
        trials = trial_powers(phases, DRM)
        found += any(arith.peak_found(p, THRESHOLD[DRM]) for p in trials)
        powers.extend(trials)
    assert found == 0
    for level in (1_500_000, 2_500_000):
        expected = len(powers) * false_tail.tail_saddlepoint(level, DIFFERENCES[DRM])
        seen = sum(1 for p in powers if p > level)
        assert abs(seen - expected) < 4 * math.sqrt(expected) + 0.1 * expected, f"{level}: {seen} against {expected:.0f}"


def test_step_sum_rejects_wrong_offsets():
    """The candidate's next symbol at a wrong offset: its pilots land on other cells."""
    rng = np.random.default_rng(6)
    passed = 0
    tried = 0
    for n in range(120):
        q = n % 4
        phases = symbol_phases(DRM, float(rng.uniform(-0.04, 0.04)), q, offset=0,
                               noise=BENCH_NOISE, seed=2000 + n, frequency=float(rng.uniform(-0.5, 0.5)))
        for d in rng.choice([d for d in range(-32, 32) if d != 0], 4, replace=False):
            for word in arith.COPY_SLOPES:
                passed += confirmed(step_sum(phases, DRM, q, int(d), word))
                tried += 1
    assert tried == 1440 and passed == 0


def test_detection_at_the_bench_noise():
    """Frame-start symbols at the copies, midway between them and at the range's ends,
    with a fractional frequency offset: every search finds the true offset above the
    threshold, and the next symbol confirms it."""
    misses = []
    slopes = (0.0, 0.0135, -0.0135, 0.027, -0.027, 0.04, -0.04)
    for n in range(70):
        slope = slopes[n % len(slopes)]
        frequency = 0.45 * (-1) ** n
        tx = Transmitter(STANDARDS[DRM], Channel(offset=5, slope=slope, noise=BENCH_NOISE, frequency=frequency),
                         3000 + n)
        words, _ = tx.symbol(0)
        phases = [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * 512
        offset, copy, power = arith.search_copies(phases[:512], PATTERN[DRM], regs.LANES)
        words, _ = tx.symbol(1)
        following = [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * 512
        held = confirmed(step_sum(following, DRM, 1, offset, arith.COPY_SLOPES[copy]))
        if offset != 5 or not arith.peak_found(power, THRESHOLD[DRM]) or not held:
            misses.append(f"{slope:+.4f}: offset {offset} copy {copy} power {power} held {held}")
    assert not misses, "; ".join(misses)


# First tracked symbols

def test_first_tracked_isdb_symbol_seeds_zero(monkeypatch):
    """S6: at zero slope the ISDB-Tsb copies tie but for rounding, and whichever wins,
    the first symbol with a usable history must be as coherent as in release 1.3."""
    estimates = []
    original = loops.estimate

    def recording(*args, **kwargs):
        result = original(*args, **kwargs)
        estimates.append(result)
        return result

    monkeypatch.setattr(loops, "estimate", recording)
    for offset in (-4, 0, 9):
        estimates.clear()
        session, tx, context = slope_session(ISDB, 0.0, offset=offset)
        t = session.host_free + 200
        while context.state == 0:
            session.burst(3, t)
            t += 6000
        for _ in range(2):
            session.burst(3, t)
            t += 6000
        first, second = estimates[0], estimates[1]
        assert not first.m_valid and second.m_valid
        partners = sum(1 for p in STANDARDS[ISDB].fit_pilots(1) if not p.no_partner)
        assert second.coherence > 0.95 * 127 * partners, f"offset {offset}: {second.coherence}"
        assert abs(arith.wrap(context.ctx_phase >> 16, 16)) < 0.001 * 2 ** 19


def test_slope_cases_hold_their_own_checks():
    """Each generated case asserts its acquisition, frame and tracked slope."""
    import slope_cases
    for name, case in slope_cases.CASES.items():
        vectors, session = case()
        assert vectors.east, name
