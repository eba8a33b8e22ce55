#!/usr/bin/env python3
"""Bench cases of release 2.1: bank release at a burst's end, one-cell rotations, a failed
confirmation, a start in the result's cycle and a read that meets the core reset."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from block import SEARCH_PASS  # noqa: E402
from cases import (RUNS, acquire_all, at_24_lanes, eco_session, final_reads, round_robin,  # noqa: E402
                   setup, tmcc_contexts)
from session import Session, gains_word  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel  # noqa: E402
from timing_cases import ARM_TO_RESULT_BY_LANES, LAST_CELL_TO_ARM  # noqa: E402

NO_PEAK = 0xFFFFFFFF

# Loop gains with no confirming search, so that a tracked context stays in state 1
NO_RESEARCH = gains_word((2, 3, 6), (3, 5, 8), 255)


def searched(session, symbol, name):
    search = session.block.search
    if search is None or search.symbol is not symbol:
        raise ValueError(f"{name}: burst {symbol.burst if symbol else None} is not searched")
    return search


def after_search(session, search, name, abandoned=False):
    """Idle until the search has surely ended and check that it was not abandoned."""
    t = search.end[1] + 200
    session.block.advance(t)
    lost = [entry for entry in session.block.abandoned_searches if entry[0] == search.symbol.burst]
    if bool(lost) != abandoned:
        raise ValueError(f"{name}: the search of burst {search.symbol.burst} is abandoned: {lost}")
    session.idle_until(t)
    return t


# Item 2: a burst's bank at its end

CUT_CELLS = (1, 2, 3, 100, 277, 400, 511)
END_GAPS = range(0, 9)


def cut_burst_frees_bank():
    """A DRM+ context in acquisition that never finds a peak. Its burst A is searched in
    bank 0, its burst B fills bank 1 while the search runs, and its burst C starts inside
    B, cutting it after 1 to 511 cells, or 0 to 8 idle cycles after B's 512th cell. B
    cannot be searched, so bank 1 is free at its end and C takes it: the search of A
    completes and FLAGS.search_abandoned stays clear."""
    name = "cut_burst_frees_bank"
    session = eco_session(name, 172, standards=(DRM,))
    session.configure_context(3, DRM, threshold=NO_PEAK)
    session.enable()
    session.transmitter(3, DRM, Channel(offset=2, frequency=0.05, noise=60))
    t = session.host_free + 200
    trials = [(cells, None) for cells in CUT_CELLS] + [(512, gap) for gap in END_GAPS]
    for cells, gap in trials:
        first = session.burst(3, t)
        search = searched(session, first, name)
        if first.bank != 0:
            raise ValueError(f"{name}: burst A is in bank {first.bank}")
        start = t + 600
        session.burst(3, start, cells=[int(w) for w in session.rng.integers(0, 1 << 32, cells)])
        session.burst(3, start + cells + (gap or 0))
        if session.block.symbols[-1].bank != 1:
            raise ValueError(f"{name}: burst C does not take bank 1")
        t = after_search(session, search, name)
        session.expect(regs.SEARCH_LAST)
        session.expect(regs.FLAGS)
        t = session.host_free + 200
    session.idle_until(t)
    final_reads(session, [3])
    return session.finish(session.host_free + 200), session


LOST_PILOT_CELLS = (1, 8, 20, 200, 400)


def lost_pilot_frees_bank():
    """ISDB-Tsb context 5 tracks, context 9 is in acquisition and never finds a peak. While
    a search of context 9 holds bank 0, a burst B of context 5 of 1 to 400 cells ends
    without its last pilot in bank 1, and the next burst of context 5 starts 0 to 8 idle
    cycles after B's last cell. B's bank is free at once, so the next burst takes it and
    the search completes. Bursts of fewer cells than the CORDIC has stages end before
    their start cell has left it."""
    name = "lost_pilot_frees_bank"
    session = eco_session(name, 173)
    tmcc_contexts(session, {5: (3, 0, -6)})
    session.configure_context(5, ISDB, gains=NO_RESEARCH)
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    session.idle_until(t)
    session.configure_context(9, ISDB, threshold=NO_PEAK)
    session.transmitter(9, ISDB, Channel(offset=4, frequency=0.02, noise=60))
    trials = [(LOST_PILOT_CELLS[n % len(LOST_PILOT_CELLS)], gap) for n, gap in enumerate(END_GAPS)]
    trials += [(cells, 0) for cells in LOST_PILOT_CELLS]
    t = cut_under_search(session, name, trials)
    t, _ = round_robin(session, [5], t, 2, 1100)
    session.idle_until(t)
    final_reads(session, [5, 9])
    return session.finish(session.host_free + 200), session


def cut_under_search(session, name, trials):
    """Bursts of tracked context 5 cut before their last pilot in bank 1, each with the next
    burst behind it, while searches of context 9 hold bank 0. trials holds the cut burst's
    cells and the idle cycles after it."""
    trials = list(trials)
    t = session.host_free + 200
    while trials:
        held = session.burst(9, t)
        search = searched(session, held, name)
        if held.bank != 0:
            raise ValueError(f"{name}: the searched burst is in bank {held.bank}")
        start = t + 600
        full = STANDARDS[ISDB].burst_cells
        while trials and start + trials[0][0] + trials[0][1] + full + 200 < search.end[0]:
            cells, gap = trials.pop(0)
            cut = session.burst(5, start, keep=cells)
            if cut is None or cut.last_pilot_index is not None or cut.bank != 1:
                raise ValueError(f"{name}: the cut burst at {start} keeps its last pilot or is not in bank 1")
            session.burst(5, start + cells + gap)
            if session.block.symbols[-1].bank != 1:
                raise ValueError(f"{name}: the burst after the cut one does not take bank 1")
            start += cells + gap + 1100
        t = after_search(session, search, name)
        t = max(t, start)
        session.idle_until(t)
        session.expect(regs.SEARCH_LAST)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        t = session.host_free + 200
    return t


def rotating_bank_at_gap():
    """ISDB-Tsb context 5 tracks at offset -9, context 9 is in acquisition and never finds
    a peak. While a search of context 9 holds bank 0, burst T1 of context 5 with 512 cells
    fills bank 1 and is rotating when T2 of context 5 starts 0 to 8 idle cycles after
    T1's last cell. The rotation reader is ahead of carrier 0, so T2 takes T1's bank at
    every gap and the search completes."""
    name = "rotating_bank_at_gap"
    session = eco_session(name, 174)
    tmcc_contexts(session, {5: (3, 0, -9)})
    session.configure_context(5, ISDB, gains=NO_RESEARCH)
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    session.idle_until(t)
    session.configure_context(9, ISDB, threshold=NO_PEAK)
    session.transmitter(9, ISDB, Channel(offset=4, frequency=0.02, noise=60))
    t = session.host_free + 200
    gaps = list(END_GAPS)
    cells = STANDARDS[ISDB].burst_cells
    while gaps:
        held = session.burst(9, t)
        search = searched(session, held, name)
        start = t + 600
        while gaps and start + 512 + gaps[0] + cells + 200 < search.end[0]:
            gap = gaps.pop(0)
            first = session.burst(5, start, pad=512 - cells)
            if first.bank != 1:
                raise ValueError(f"{name}: T1 is in bank {first.bank}")
            second = session.burst(5, start + 512 + gap)
            if second is None or second.bank != 1:
                raise ValueError(f"{name}: T2 does not take T1's bank")
            start += 512 + gap + 1300
        t = after_search(session, search, name)
        t = max(t, start)
        session.idle_until(t)
        session.expect(regs.SEARCH_LAST)
        session.expect(regs.FLAGS)
        t = session.host_free + 200
    t, _ = round_robin(session, [5], t, 2, 1100)
    session.idle_until(t)
    final_reads(session, [5, 9])
    return session.finish(session.host_free + 200), session


ABANDON_GAPS = (0, 1, 4, 8)


def abandon_in_bank_1():
    """ISDB-Tsb context 5 tracks at offset -9, context 9 is in acquisition and never finds
    a peak. A burst T1 of context 5 ends at its last pilot in bank 0 and is followed at once
    by a burst A of context 9, so A fills bank 1 and is searched there. Once T1's rotation
    is done, T2 of context 5 also ends at its last pilot in bank 0, and a burst B of context
    9 starts 0 to 8 idle cycles later. Bank 0 waits for T2's estimate, so B takes bank 1:
    the search of A is abandoned, FLAGS.search_abandoned is set and B is searched."""
    name = "abandon_in_bank_1"
    session = eco_session(name, 178)
    tmcc_contexts(session, {5: (3, 0, -9)})
    session.configure_context(5, ISDB, gains=NO_RESEARCH)
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    session.idle_until(t)
    session.configure_context(9, ISDB, threshold=NO_PEAK)
    session.transmitter(9, ISDB, Channel(offset=4, frequency=0.02, noise=60))
    t = session.host_free + 200
    keep = STANDARDS[ISDB].last - 9 + 1
    for gap in ABANDON_GAPS:
        first = session.burst(5, t, keep=keep)
        if first is None or first.bank != 0 or first.last_pilot_index is None:
            raise ValueError(f"{name}: T1 does not end at its last pilot in bank 0")
        held = session.burst(9, t + keep)
        search = searched(session, held, name)
        if held.bank != 1:
            raise ValueError(f"{name}: A is in bank {held.bank}")

        # T2 once bank 0 is free again, then B behind it
        start = max(held.end, first.rotation[1] + first.rotation_cells) + 100
        second = session.burst(5, start, keep=keep)
        if second is None or second.bank != 0 or session.block.search is not search:
            raise ValueError(f"{name}: T2 does not take bank 0 under the search of A")
        late = session.burst(9, start + keep + gap)
        if late is None or late.bank != 1:
            raise ValueError(f"{name}: B does not take bank 1")
        lost = session.block.abandoned_searches
        if not lost or lost[-1][0] != held.burst:
            raise ValueError(f"{name}: the search of A is not abandoned")
        again = searched(session, late, name)

        t = after_search(session, again, name)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        session.expect(regs.SEARCH_LAST)

        # restart context 9 so that no phase of it stays ruled out
        session.write(regs.ctx_config(9), session.block.rw[regs.ctx_config(9)] | 4)
        t = session.host_free + 200
        t, _ = round_robin(session, [5], t, 1, 1100)
    session.idle_until(t)
    final_reads(session, [5, 9])
    return session.finish(session.host_free + 200), session


# A lowered frame length and an abandoned search

# ISDB-Tsb contexts that stay silent with counts at or above the lowered length, so that the
# write's acknowledge waits long enough to take the abandon inside it
LOWERED_FRAME = 2
SILENT_CONTEXTS = (2, 3, 4, 6, 7)

# Cycles from a write's operation in host.hex to the cycle in which the block performs it, at
# any clk_reg phase (the restart of timing_cases.py takes effect at about 29)
WRITE_PERFORMED = (22, 36)
WRITE_LEAD = 40

# Start cells of the searched context after the abandon, one every START_SPACING cycles so
# that every reduction of eight cycles holds one, for START_SPAN cycles. They stand at a
# carrier that T2's rotation reader passes only at its end, so that bank 0 stays taken.
START_SPACING = 5
START_SPAN = 180
START_CARRIER = 500


def single_cell_runs(session, c, t, count):
    for n in range(count):
        session.burst(c, t, fault=vec.FAULT_NO_START, keep=1)
        t += START_SPACING
    return t


def to_last_pilot(session, c, s):
    """Cells from carrier 0 to the last pilot of the next symbol of context c, of standard s."""
    context = session.block.contexts[c]
    phase = (context.position + 1) % session.frame[s] % 4
    return STANDARDS[s].pilots[phase][-1].carrier + context.offset + 1


def frame_lowered_in_abandon():
    """ISDB-Tsb context 9 never finds a peak, and its searches have ruled out pilot phases 1
    and 0. Its burst A of count 6 is searched in bank 1, behind a burst T1 of DRM+ context 5 in
    bank 0, and two counted runs of context 9 during the search bring the search's count to 2
    and the context's own count to 0. STD_FRAME of ISDB-Tsb is then written from 8 to 2. That
    reduces the search's count and those of five silent ISDB-Tsb contexts at count 2, so the
    acknowledge waits 6 times 9 cycles. Inside that wait burst T3 of context 5 finds bank 0
    waiting for T2's estimate and abandons the search, and start cells of context 9 follow one
    every five cycles. Their counts alternate between 1 and 0, both phases ruled out, so none
    of their bursts is searched. No reduced count changes, so the write is acknowledged after
    exactly the 54 cycles."""
    name = "frame_lowered_in_abandon"
    session = Session(name, 179, reg_phase_ps=11900)
    session.frame = [8, 8]
    setup(session)
    tracked, seeker = 5, 9
    session.configure_context(tracked, DRM, gains=NO_RESEARCH)
    session.enable()
    session.transmitter(tracked, DRM, Channel(offset=-6, frequency=0.05, noise=60))
    t = acquire_all(session, {tracked: None}, session.host_free + 200, spacing=5400)
    t, _ = round_robin(session, [tracked], t, 3, 1100)
    session.idle_until(t)

    # the searched context and the silent ones, each brought to count 2 by two runs
    session.configure_context(seeker, ISDB, threshold=NO_PEAK)
    session.transmitter(seeker, ISDB, Channel(offset=4, frequency=0.02, noise=60))
    for c in SILENT_CONTEXTS:
        session.configure_context(c, ISDB)
        session.transmitter(c, ISDB, Channel(offset=-2, noise=60))
    t = session.host_free + 200
    for c in SILENT_CONTEXTS:
        t = single_cell_runs(session, c, t, LOWERED_FRAME)

    # searches of count 1 and 4 rule out phases 1 and 0, and a run brings the count to 5
    seeker_context = session.block.contexts[seeker]
    for runs in (0, 2):
        t = single_cell_runs(session, seeker, t + 200, runs)
        symbol = session.burst(seeker, t + 200)
        t = after_search(session, searched(session, symbol, name), name)
    t = single_cell_runs(session, seeker, t, 1)
    if seeker_context.ruled_out != 0b0011 or seeker_context.position != 5:
        raise ValueError(f"{name}: phases {seeker_context.ruled_out:04b} ruled out at count {seeker_context.position}")

    # A behind T1, then two runs during its search
    t += 200
    keep = to_last_pilot(session, tracked, DRM)
    first = session.burst(tracked, t, keep=keep)
    if first is None or first.bank != 0 or first.last_pilot_index is None:
        raise ValueError(f"{name}: T1 does not end at its last pilot in bank 0")
    held = session.burst(seeker, t + keep)
    search = searched(session, held, name)
    if held.bank != 1:
        raise ValueError(f"{name}: A is in bank {held.bank}")
    t = single_cell_runs(session, seeker, held.end + 20, 2)

    # T2 in bank 0 and the write, whose wait takes in T3
    start = max(t, first.rotation[1] + first.rotation_cells) + 100
    keep = to_last_pilot(session, tracked, DRM)
    abandon = start + keep + 2
    second = session.burst(tracked, start, keep=keep)
    if second is None or second.bank != 0 or second.last_pilot_index is None or session.block.search is not search:
        raise ValueError(f"{name}: T2 does not end at its last pilot in bank 0 under the search of A")
    counted = len(search.later)
    window, wait = session.write_timed(regs.std_frame(ISDB), LOWERED_FRAME, at=abandon - WRITE_LEAD)
    if window[0] != abandon - WRITE_LEAD or wait != 9 * (len(SILENT_CONTEXTS) + 1) \
            or counted < LOWERED_FRAME or seeker_context.position >= LOWERED_FRAME:
        raise ValueError(f"{name}: the write at {window[0]} waits {wait} cycles with the search at "
                         f"count {counted}")
    performed = (window[0] + WRITE_PERFORMED[0], window[0] + WRITE_PERFORMED[1])
    late = session.burst(tracked, abandon, keep=8)
    lost = session.block.abandoned_searches
    if late is None or late.bank != 1 or late.last_pilot_index is not None or not lost or lost[-1][0] != held.burst:
        raise ValueError(f"{name}: T3 does not abandon the search of A")

    # start cells of the searched context while the search's reduction is pending
    t = late.end + 2
    if not performed[1] < abandon or t + 1 >= performed[0] + wait:
        raise ValueError(f"{name}: the abandon at {abandon} or the start at {t} falls outside the "
                         f"wait of a write performed in {performed}")
    while t < abandon + START_SPAN:
        session.burst(seeker, t, first=START_CARRIER, cells=[int(session.rng.integers(0, 1 << 32))])
        if session.block.search is not None:
            raise ValueError(f"{name}: the burst of context 9 at {t} is searched")
        t += START_SPACING
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    for c in (seeker,) + SILENT_CONTEXTS:
        session.expect(regs.ctx_state(c))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [tracked], t, 2, 1100)
    session.idle_until(t)
    final_reads(session, [tracked, seeker])
    return session.finish(session.host_free + 200), session


# Item 3: a rotation of one carrier

ONE_CARRIERS = (0, 1, 250, 464)


def one_carrier_rotation():
    """ISDB-Tsb context 5 tracks at offset +5. STD_CARRIERS of ISDB-Tsb is set to first =
    last = k, and two symbols are each sent east as one cell. The carriers are restored,
    and a burst that ends right after its last pilot is followed at once by another, which
    needs the other bank. Each bank must be free after its one-cell rotation."""
    name = "one_carrier_rotation"
    session = eco_session(name, 175)
    tmcc_contexts(session, {5: (3, 0, 5)})
    session.configure_context(5, ISDB, gains=NO_RESEARCH)
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    standard = STANDARDS[ISDB]
    for k in ONE_CARRIERS:
        session.idle_until(t)
        session.write(regs.std_carriers(ISDB), (k << 16) | k)
        t = session.host_free + 200
        t, _ = round_robin(session, [5], t, 2, 1100)
        session.idle_until(t)
        session.write(regs.std_carriers(ISDB), standard.carriers_word())
        t = session.host_free + 200
        keep = standard.last + 5 + 1
        first = session.burst(5, t, keep=keep)
        second = session.burst(5, t + keep)
        if first is None or second is None or first.bank == second.bank:
            raise ValueError(f"{name}: the bursts after k = {k} do not take both banks")
        t += 1100
        session.idle_until(t)
        session.expect(regs.FLAGS)
        t = session.host_free + 200
        t, _ = round_robin(session, [5], t, 1, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    return session.finish(session.host_free + 200), session


# Item 7: a candidate whose next symbol gives no estimate

FAILED_GAPS = range(0, 11)
FAILED_CELLS = (1, 150, 40, 2, 100, 75, 10, 149, 120, 60, 5)


def candidate_failed_next():
    """A DRM+ context's frame start is searched and becomes a candidate. Its next burst has
    1 to 150 cells and ends without its last pilot, which rejects the candidate, and the
    following burst of 512 cells starts g = 0 to 10 idle cycles after that burst's last
    cell. At every g nothing is sent east and the burst is searched as one of a context
    in acquisition. The bursts up to the next frame start are whole symbols, so that a
    search of one reads none of the cells that an earlier burst left in its bank."""
    name = "candidate_failed_next"
    session = eco_session(name, 176, standards=(DRM,))
    session.configure_context(3, DRM)
    session.enable()
    tx = session.transmitter(3, DRM, Channel(offset=3, frequency=0.05, noise=60))
    tx.position = 0
    t = session.host_free + 200
    for gap, short in zip(FAILED_GAPS, FAILED_CELLS):
        t = failed_candidate(session, name, t, gap, short)
    session.idle_until(t)
    final_reads(session, [3])
    return session.finish(session.host_free + 200), session


def failed_candidate(session, name, t, gap, short):
    """DRM+ context 3 becomes a candidate on its frame start, its next burst ends without
    its last pilot after short cells, and a 512-cell burst follows gap idle cycles later,
    which must be searched. Returns the time after the trial."""
    tx = session.transmitters[3]
    cells = STANDARDS[DRM].burst_cells
    while tx.position != 0:
        session.burst(3, t)
        t += 300
    session.block.advance(t)
    if session.block.search is not None:
        t = session.block.search.end[1] + 200
    start = session.burst(3, t)
    search = searched(session, start, name)
    t = after_search(session, search, name)
    if session.block.contexts[3].state != 3:
        raise ValueError(f"{name}: the frame start gives no candidate")
    session.expect(regs.ctx_state(3))
    t = session.host_free + 200
    session.burst(3, t, keep=short)
    if session.block.contexts[3].state != 0:
        raise ValueError(f"{name}: the cut burst leaves the candidate")
    following = session.burst(3, t + short + gap, pad=512 - cells)
    search = searched(session, following, name)
    session.expect(regs.SEARCH, at=search.start[1] + 150)
    t = following.end + 300
    while tx.position != 0 and t < search.end[0] - 400:
        session.burst(3, t)
        t += 300
    t = after_search(session, search, name)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.FLAGS)
    session.write(regs.FLAGS, 0x3F)
    return session.host_free + 200


# Item 9: a start in the result's cycle

def start_at_result_cycle():
    """ISDB-Tsb context 5 has acquired at offset -9 and is restarted, and its station moves
    to +18. The burst that acquires it again is searched with its result pinned to the
    RTL's cycle, and the start cell of the next burst, 4,700 cycles later, is in the
    west input register in that cycle. The burst is tracked with the new offset, so its
    cells come from carrier k + 18, and its first cell leaves within 28 cycles of its
    last pilot."""
    name = "start_at_result_cycle"
    session = eco_session(name, 177)
    tmcc_contexts(session, {5: (3, 0, -9)})
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    session.idle_until(t)
    session.write(regs.ctx_config(5), regs.config_word(True, ISDB, 16384, restart=True))
    session.transmitters[5].channel.offset = 18
    t = session.host_free + 200
    spacing = max(3500, 900 + session.block.passes * 560)
    for attempt in range(16):
        saved = session.snapshot()
        symbol = session.burst(5, t)
        search = searched(session, symbol, name)
        session.block.advance(search.end[1] + 10)
        if session.block.contexts[5].state != 0:
            session.restore(saved)
            break
        t += spacing
    else:
        raise ValueError(f"{name}: context 5 does not acquire again")
    symbol = session.burst(5, t)
    search = searched(session, symbol, name)
    armed = t + len(session.vectors.bursts[-1].cells) - 1 + LAST_CELL_TO_ARM + 1
    if session.block.lanes not in ARM_TO_RESULT_BY_LANES:
        raise ValueError(f"{name}: the result's cycle is not known at {session.block.lanes} lanes")
    # the meet check start_result:0 fails the case if the RTL moves the result's cycle
    result = armed + ARM_TO_RESULT_BY_LANES[session.block.lanes]
    session.block.pin_search_result(result)
    tracked = session.burst(5, result - 1)
    if tracked is None or not tracked.tracked or session.block.contexts[5].offset != 18:
        raise ValueError(f"{name}: the burst in the result's cycle is not tracked at +18")
    t = result - 1 + 1100
    session.idle_until(t)
    session.expect(regs.ctx_state(5))
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, 4, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    return session.finish(session.host_free + 200), session


# Register port

READ_FALLS_NS = range(100, 262, 2)
READ_PULSES = (2, 3, 4, 5, 6)


def read_near_core_reset():
    """INFO is read while rst_core_n pulses low for 2 to 6 clk_core cycles, the pulse
    falling 100 to 260 ns after reg_req rises in steps of 2 ns. CONTROL, written before
    each read, must read 0 afterwards, so every pulse did reset the core."""
    session = Session("read_near_core_reset", 171, reg_phase_ps=3100)
    session.power_on()
    for n, fall in enumerate(READ_FALLS_NS):
        session.write(regs.CONTROL, 0x10 * (1 + n % 15))
        session.read_near_core_reset(regs.INFO, fall * 1000, READ_PULSES[n % len(READ_PULSES)])
        session.expect(regs.CONTROL)
    return session.finish(session.host_free + 200), session


CASES = {
    "cut_burst_frees_bank": cut_burst_frees_bank,
    "lost_pilot_frees_bank": lost_pilot_frees_bank,
    "rotating_bank_at_gap": rotating_bank_at_gap,
    "abandon_in_bank_1": abandon_in_bank_1,
    "frame_lowered_in_abandon": frame_lowered_in_abandon,
    "one_carrier_rotation": one_carrier_rotation,
    "candidate_failed_next": candidate_failed_next,
    "start_at_result_cycle": start_at_result_cycle,
    "read_near_core_reset": read_near_core_reset,
}

# abandon_in_bank_1 and frame_lowered_in_abandon mend nothing of release 2.0, so they have
# no 24-lane case
CASES_24_LANES = {f"{name}_24": at_24_lanes(build) for name, build in CASES.items()
                  if name not in ("abandon_in_bank_1", "frame_lowered_in_abandon")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="folder of the vector files")
    parser.add_argument("--lanes", type=int, default=regs.LANES,
                        help="8 writes the 8-lane cases, 24 the 24-lane ones")
    parser.add_argument("--only", nargs="*", help="cases to write, all of the lane count by default")
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    args = parser.parse_args()
    cases = {8: CASES, 24: CASES_24_LANES}.get(args.lanes)
    if cases is None:
        parser.error("cases exist for 8 and 24 lanes")
    RUNS.update(cases)
    vec.GENERATOR = "python3 model/bank_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--lanes", str(args.lanes),
                "--only", *(args.only or cases)]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
