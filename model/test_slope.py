"""Acquisition and tracking at constant timing slopes across the search's range."""

import os
import sys


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import registers as regs  # noqa: E402
from false_tail import RELEASE_13_POWER  # noqa: E402
from cases import setup  # noqa: E402
from session import THRESHOLD, Session, gains_word  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel, Transmitter  # noqa: E402

CONTEXT = 3
SPACING = 6000
SWEEP = [round(-0.04 + 0.005 * i, 3) for i in range(17)]

# Noise and offsets of the bench's timing_slope case
NOISE = 60
OFFSET = {DRM: 2, ISDB: -4}


def peak_at(standard, slope, offset=3, noise=0.0, seed=1):
    """Correlation power of a frame-start symbol at its true offset on the copy of zero
    slope, and the search's own best offset and power."""
    tx = Transmitter(STANDARDS[standard], Channel(offset=offset, slope=slope, noise=noise), seed)
    words, _ = tx.symbol(0)
    phases = [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * (512 - len(words))
    pattern = STANDARDS[standard].pattern()
    c_cos, c_sin = arith.correlate(phases, pattern, offset)
    best, power = arith.search(phases, pattern, regs.LANES)
    return c_cos * c_cos + c_sin * c_sin, best, power


def slope_session(standard, slope, offset=None):
    session = Session(f"slope {standard} {slope}", 23)
    session.frame = [8, 16]
    setup(session, standards=(standard,))
    session.configure_context(CONTEXT, standard, gains=gains_word((1, 1, 4), (2, 3, 6), 6))
    session.enable()
    offset = OFFSET[standard] if offset is None else offset
    tx = session.transmitter(CONTEXT, standard, Channel(offset=offset, slope=slope, noise=NOISE))
    tx.position = 1
    return session, tx, session.block.contexts[CONTEXT]


def slope_run(standard, slope):
    """One context from acquisition through 24 tracked symbols. Returns the cause of a
    miss, or None."""
    session, tx, context = slope_session(standard, slope)
    t = session.host_free + 200
    for _ in range(3 * session.frame[standard]):
        session.burst(CONTEXT, t)
        t += SPACING
        if context.state != 0:
            break
    searches = [s for s in session.block.completed_searches if s[1] == CONTEXT]
    wrong = [s for s in searches if s[4] and s[2] != OFFSET[standard]]
    if wrong:
        return f"search ends at offset {wrong[0][2]} (power {wrong[0][3]})"
    if context.state == 0:
        best = max(s[3] for s in searches)
        true_power = peak_at(standard, slope, OFFSET[standard])[0]
        cause = "unevenly spaced references" if standard == DRM else "pilot grid"
        return f"no peak ({cause}): {true_power} at the true offset without noise, best search " \
            f"power {best}, against {4 * THRESHOLD[standard] + 4}"
    if standard == DRM and context.position != (tx.position - 1) % tx.frame:
        return f"frame start on count {(tx.position - 1) % tx.frame}"

    for _ in range(24):
        session.burst(CONTEXT, t)
        t += SPACING
    words = [arith.wrap(e["freq"], 24) for e in session.block.corrections if e["context"] == CONTEXT]
    estimate = arith.wrap(context.ctx_phase >> 16, 16) / 2 ** 19
    if context.state == 0 or abs(estimate - slope) > 0.002:
        return f"tracks a slope of {estimate:.4f} (beyond what the pilot spacing can tell apart)"
    if max(abs(w) for w in words[-8:]) > 0.002 * 2 ** 24:
        return f"frequency word {max(abs(w) for w in words[-8:])}"
    return None


def sweep(standard):
    return {slope: slope_run(standard, slope) for slope in SWEEP}


def test_drm_peak_falls_with_slope():
    """Unevenly spaced references turn their differences by different amounts, so a
    slope lowers the DRM+ peak at the true offset (noise-free)."""
    figures = {slope: peak_at(DRM, slope)[0] for slope in (0.0, 0.015, 0.03)}
    assert 8_500_000 < figures[0.0] < 8_600_000
    assert 5_650_000 < figures[0.015] < 5_750_000
    assert 2_650_000 < figures[0.03] < 2_750_000
    assert figures[0.015] < RELEASE_13_POWER < figures[0.0]


def test_isdb_peak_holds_at_every_slope():
    """Every ISDB-Tsb reference difference spans 12 carriers, so a slope turns them alike."""
    powers = [peak_at(ISDB, slope)[0] for slope in SWEEP]
    assert min(powers) > 0.98 * max(powers)


def test_drm_acquires_and_tracks_across_the_sweep():
    misses = {slope: cause for slope, cause in sweep(DRM).items() if cause}
    assert not misses, "; ".join(f"{slope:+.3f}: {cause}" for slope, cause in misses.items())


def test_isdb_acquires_and_tracks_across_the_sweep():
    """Pilots 12 carriers apart hold to 1/24 turn a carrier, which the range stays inside."""
    misses = {slope: cause for slope, cause in sweep(ISDB).items() if cause}
    assert not misses, "; ".join(f"{slope:+.3f}: {cause}" for slope, cause in misses.items())
