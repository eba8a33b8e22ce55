"""Release 1.2: ISDB-Tsb unwrap at large timing slopes, recovery of a slipped count,
and the first word match before the frame is known."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import registers as regs  # noqa: E402
import vectors as vec  # noqa: E402
from session import Session, gains_word  # noqa: E402
from standards import ISDB, STANDARDS, SYNC_WORDS  # noqa: E402
from stimulus import Channel  # noqa: E402

SPACING = 6000
CONTEXT = 3
SLOPES = [0.0, 0.01, 0.02, 0.025, 0.03, 0.035, 0.04]


def isdb_session(name, frame=204):
    session = Session(name, 17)
    session.frame = [40, frame]
    session.power_on()
    session.loading = True
    standard = STANDARDS[ISDB]
    for k, word in enumerate(standard.pattern()):
        session.write(regs.PATTERN[ISDB] + k, word)
    words = standard.pilot_list()
    for q in range(4):
        for i in range(len(standard.pilots[q])):
            session.write(regs.pilot_entry(ISDB, q, i), words[64 * q + i])
    session.configure_standards()
    session.loading = False
    session.configure_context(CONTEXT, ISDB, gains=gains_word((1, 1, 4), (2, 3, 6), 6))
    session.enable()
    return session


def slope_estimate(context):
    """Slope field of CTX_PHASE in turns a carrier."""
    return arith.wrap(context.ctx_phase >> 16, 16) / 2 ** 19


def words_of(session, c):
    return [(arith.wrap(e["freq"], 24), arith.wrap(e["drift"], 24))
            for e in session.block.corrections if e["context"] == c]


def bursts(session, count, t, **options):
    # options shape the first burst only
    for _ in range(count):
        session.burst(CONTEXT, t, **options)
        options = {}
        t += SPACING
    return t


def lose_burst(session, t):
    """A symbol lost before the block: only the transmitter moves on."""
    tx = session.transmitters[CONTEXT]
    tx.symbol(tx.position)
    tx.position = (tx.position + 1) % tx.frame
    session.vectors.bursts.append(vec.Burst(t, CONTEXT, 0, []))


def acquire(session, t, limit=16):
    for _ in range(limit):
        if session.block.contexts[CONTEXT].state != 0:
            return t
        t = bursts(session, 1, t)
    raise AssertionError(f"{session.name}: no acquisition")


def test_isdb_tracks_steady_slopes_up_to_0_04():
    """Every symbol unwraps on its own, so the fit holds to 1/24 turn a carrier less
    noise. Release 1.1 unwrapped the 24-carrier gaps about zero and failed above 1/48."""
    misses = []
    for slope in SLOPES:
        session = isdb_session(f"slope {slope}")
        tx = session.transmitter(CONTEXT, ISDB, Channel(offset=-3, slope=slope, noise=40))
        t = acquire(session, session.host_free + 200)
        bursts(session, 30, t)
        context = session.block.contexts[CONTEXT]
        estimate = slope_estimate(context)
        worst = max(abs(w[0]) for w in words_of(session, CONTEXT)[-10:])
        if context.state == 0 or abs(estimate - tx.slope) > 0.002 or worst > 0.002 * 2 ** 24:
            misses.append(f"{slope}: estimate {estimate:.4f} against {tx.slope:.4f}, frequency word {worst}")
    assert not misses, "; ".join(misses)


def test_restart_onto_another_slope_with_a_lost_first_estimate():
    """E2: tracking at +0.030 turn a carrier, the context is restarted onto a station
    at another slope, and the first estimate after the new acquisition is lost.
    No slope from the earlier station may carry into the unwrap."""
    misses = []
    for slope in [-0.025] + SLOPES:
        session = isdb_session(f"restart {slope}")
        tx = session.transmitter(CONTEXT, ISDB, Channel(offset=5, frequency=0.02, slope=0.03, noise=40))
        t = acquire(session, session.host_free + 200)
        t = bursts(session, 12, t)
        session.idle_until(t)
        session.write(regs.ctx_config(CONTEXT), regs.config_word(True, ISDB, 16384, restart=True))
        tx.slope = slope
        tx.channel.offset = -7
        t = acquire(session, max(t, session.host_free + 200))
        t = bursts(session, 1, t, keep=300)
        bursts(session, 24, t)
        context = session.block.contexts[CONTEXT]
        estimate = slope_estimate(context)
        if context.state == 0 or context.offset != -7 or abs(estimate - tx.slope) > 0.002:
            misses.append(f"{slope}: estimate {estimate:.4f} against {tx.slope:.4f}, offset {context.offset}")
    assert not misses, "; ".join(misses)


def test_lost_burst_recovers_in_two_frames():
    """E3 on frames of 204 symbols: a burst of a tracking context is lost upstream at
    frame position 100. Until the count moves, every update is held and sends the
    words from before the loss. The word matches at the slipped count 15 at the next
    frame start and is confirmed by the other form a frame later, which moves the
    count, sets CTX_STATE[4] and restarts the loops with zero words west."""
    session = isdb_session("lost burst")
    tx = session.transmitter(CONTEXT, ISDB, Channel(offset=4, frequency=0.03, slope=0.0004, noise=50))
    tx.position = 200
    context = session.block.contexts[CONTEXT]
    t = acquire(session, session.host_free + 200)
    for _ in range(240):
        if context.frame_known and tx.position == 100:
            break
        t = bursts(session, 1, t)
    assert context.frame_known and context.position == 99

    held = words_of(session, CONTEXT)[-1]
    sent = len(words_of(session, CONTEXT))
    lose_burst(session, t)
    t += SPACING
    symbols = 0
    while not context.state_word() >> 4 & 1:
        assert symbols < 2 * 204 + 20, f"no recount {symbols} symbols after the loss"
        t = bursts(session, 1, t)
        symbols += 1
        assert all(w == held for w in words_of(session, CONTEXT)[sent:]), \
            f"words move {symbols} symbols after the loss"
    assert symbols > 204

    sent = len(words_of(session, CONTEXT))
    t = bursts(session, 8, t)
    assert words_of(session, CONTEXT)[sent] == (0, 0)
    assert context.frame_known and context.position == (tx.position - 1) % 204
    assert context.state_word() & 0x1C == 0x14


def test_false_first_match_waits_for_its_confirmation():
    """E4: the TMCC content holds form w0 at frame positions 22 to 37 in every frame,
    as repeating parameters would. The context acquires at position 0, so its first
    16 decisions in a row end at position 37, which would move the count by 19.
    That match waits for a confirmation by the other form, which never comes, and
    the true word of the next frame sets the frame."""
    session = isdb_session("false word", frame=40)
    tx = session.transmitter(CONTEXT, ISDB, Channel(offset=2, frequency=0.01, slope=0.0004, noise=40))
    tx.first_word = 1
    content = [int(b) for b in session.rng.integers(0, 2, 23)]
    false_word = [(SYNC_WORDS[0] >> (15 - i)) & 1 for i in range(16)]
    for frame_index in range(8):
        word = SYNC_WORDS[(tx.first_word + frame_index) % 2]
        bits = [0] + [(word >> (15 - i)) & 1 for i in range(16)]
        tx.frame_bits[frame_index] = bits + content[:5] + false_word + content[5:7]
        assert len(tx.frame_bits[frame_index]) == 40
    context = session.block.contexts[CONTEXT]
    t = acquire(session, session.host_free + 200)
    assert context.position == (tx.position - 1) % 40 < 4
    found = None
    for n in range(120):
        t = bursts(session, 1, t)
        true_position = (tx.position - 1) % 40
        if context.frame_known:
            assert context.position == true_position, \
                f"frame known at count {context.position} on symbol {true_position}"
            found = n if found is None else found
    assert found is not None and found > 37
