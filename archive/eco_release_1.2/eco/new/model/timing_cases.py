#!/usr/bin/env python3
"""Bench cases of release 1.2 whose events meet in one cycle of the block."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from cases import (RUNS, TMCC_FRAME, acquire_all, check_count, eco_session, final_reads,  # noqa: E402
                   framed_isdb, round_robin, setup, tmcc_contexts, to_position)
from session import Session  # noqa: E402
from standards import DRM, ISDB, SYNC_WORDS  # noqa: E402
from stimulus import Channel  # noqa: E402

# Cycles of the RTL, measured in the simulator. The bench's meet check (+meet) fails a case
# whose events no longer meet, so a change of the pipeline shows up there.
# The frame move is the first cycle in which a found word could move the count, counted
# from the cycle that drives the word symbol's last pilot. A counted run reaches the count
# RUN_END_TO_COUNT cycles after the cycle that drives its end.
PILOT_TO_MOVE = 18
RUN_END_TO_COUNT = 3

# The end token of a burst arms its search LAST_CELL_TO_ARM cycles after the cycle that
# drives the burst's last cell, and the search is in SEARCH_ARM in the cycle after that.
LAST_CELL_TO_ARM = 10

# A host write of CTX_CONFIG reaches the sequencer about WRITE_TO_RESTART cycles after
# the cycle of its operation in host.hex, in steps of the clk_reg period. In
# restart_in_decision the candidate burst comes RESTART_LEAD cycles early, which puts its
# decision on a cycle that the write reaches at that run's clk_reg phase. The model bounds a
# write only by its operation, so the case gives it that cycle, which the meet check holds.
# A word's decision comes a cycle before its move.
WRITE_TO_RESTART = 29
RESTART_LEAD = -1
PILOT_TO_DECISION = PILOT_TO_MOVE - 1

ORDERS = {"order_run_first": -1, "order_same_cycle": 0, "order_move_first": 1}


def word_burst(session, c, t, spacing=1100):
    """Bursts of context c until the next one would complete the first match of its word.
    Returns the start cycle of that burst, which is not sent yet."""
    for n in range(2 * TMCC_FRAME):
        saved = session.snapshot()
        symbol, start = session.burst_when_clear(c, t)
        if session.block.contexts[c].frame_known:
            session.restore(saved)
            return start
        t = start + spacing
    raise ValueError(f"{session.name}: context {c} finds no word")


def run_against_move(name, seed, distance):
    """Context 5 finds its word on a first match at count 0, which moves its count by 16.
    The next symbol of context 5 loses its start and is cut, so it arrives as a short
    run with no burst open whose count meets the move: distance -1 counts the run a cycle
    before the move, 0 in the same cycle, 1 a cycle after. Either way both apply once,
    so the count ends at the old count plus one plus the move."""
    session = eco_session(name, seed)
    tmcc_contexts(session, {5: (16, 1, 31)})
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    t = word_burst(session, 5, t)
    symbol = session.burst(5, t)
    if not session.block.contexts[5].frame_known or symbol is None:
        raise ValueError(f"{name}: the burst at {t} does not complete the word")
    run_cells = 4
    run_start = t + symbol.last_pilot_index + PILOT_TO_MOVE + distance - RUN_END_TO_COUNT - run_cells
    if run_start <= session.block.input_end:
        raise ValueError(f"{name}: the run would start inside the burst before it")
    session.burst(5, run_start, fault=vec.FAULT_NO_START, keep=run_cells)
    t = run_start + 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def false_word_frames(session, tx):
    """TMCC content that holds form w0 at frame positions 17 to 32 of every frame."""
    content = [int(b) for b in session.rng.integers(0, 2, 223)]
    form = [(SYNC_WORDS[0] >> (15 - i)) & 1 for i in range(16)]
    for frame_index in range(3):
        word = SYNC_WORDS[(tx.first_word + frame_index) % 2]
        bits = [0] + [(word >> (15 - i)) & 1 for i in range(16)]
        tx.frame_bits[frame_index] = bits + form + content[:207]


def restart_in_decision():
    """Context 5 knows its frame of 240 symbols, and a false word at count 32 makes a
    candidate. CTX_CONFIG.restart of context 5 lands in the cycle of that decision,
    so the restart clears the candidate and the match must not write it afterwards.
    The symbol is still in its update, so it is sent east without words, and its burst
    ends after the restart and is searched, which acquires the context again."""
    session = Session("restart_in_decision", 153, reg_phase_ps=11900)
    session.frame = [8, 240]
    setup(session, standards=(ISDB,))
    tmcc_contexts(session, {5: (236, 0, 3)})
    false_word_frames(session, session.transmitters[5])
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    while not session.block.contexts[5].frame_known:
        symbol, t = session.burst_when_clear(5, t)
        t += 1100
    for n in range(40):
        saved = session.snapshot()
        symbol, start = session.burst_when_clear(5, t)
        if session.block.contexts[5].candidate is not None:
            session.restore(saved)
            break
        t = start + 1100
    else:
        raise ValueError("restart_in_decision: the false word leaves no candidate")
    start += RESTART_LEAD
    symbol = session.burst(5, start)
    decision = start + symbol.last_pilot_index + PILOT_TO_DECISION
    session.write(regs.ctx_config(5), regs.config_word(True, ISDB, 16384, restart=True),
                  at=decision - WRITE_TO_RESTART, performed=decision)

    # offset and count are undefined after a restart
    session.operation(vec.OP_READ, regs.ctx_state(5), session.block.contexts[5].state_word(), 0x3F)

    search = session.block.search
    if search is None or search.symbol is not symbol:
        raise ValueError("restart_in_decision: the restarted burst is not searched")
    session.idle_until(search.end[1] + 200)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(5))
    return session.finish(session.host_free + 500), session


def late_start_drm():
    """E1 in DRM+: the start flag of a burst of context 9 comes with its sixth cell. The
    five cells before it are one run, which the start ends, so the symbol counts once,
    and the frame marks and the count stay right for two frames."""
    session = eco_session("late_start_drm", 154, standards=(DRM,))
    session.configure_context(9, DRM)
    session.enable()
    session.transmitter(9, DRM, Channel(offset=-4, frequency=-0.05, noise=60)).position = 0
    t = acquire_all(session, {9: None}, session.host_free + 200)
    t, _ = round_robin(session, [9], t, 3, 1100)
    symbol, t = session.burst_when_clear(9, t, fault=vec.FAULT_LATE_START, fault_index=5)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(9))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [9], t, 2 * session.frame[DRM], 1100)
    session.idle_until(t)
    final_reads(session, [9])
    return session.finish(t + 500), session


def run_before_other_start():
    """E1: context 5 knows its frame and its burst at frame position 7 loses its start
    and is cut after 40 cells. A burst of context 4, which is in acquisition, starts in
    the next cycle, so the run ends in a start cell of another context and still counts
    for context 5."""
    session = eco_session("run_before_other_start", 155)
    t = framed_isdb(session, {5: (16, 0, 6)}, session.host_free + 200)
    session.idle_until(t)
    tmcc_contexts(session, {4: (13, 1, -3)})
    t = to_position(session, 5, 7, session.host_free + 200)
    t += 1100
    session.burst(5, t, fault=vec.FAULT_NO_START, keep=40)
    session.burst(4, t + 40)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def run_before_search():
    """The first burst of context 5 in acquisition is searched and finds its peak. A
    short run of context 5 that lost its start follows it, and its count comes in the
    cycle in which the search is armed but has not started. The run is not added to
    the count that the search gives, so the count after the acquisition is one short
    of the transmitter's."""
    session = eco_session("run_before_search", 156)
    tmcc_contexts(session, {5: (16, 1, 31)})
    t = session.host_free + 200
    symbol = session.burst(5, t)
    if session.block.search is None or session.block.search.symbol is not symbol:
        raise ValueError("run_before_search: the first burst is not searched")
    run_cells = 4
    armed = t + len(session.vectors.bursts[-1].cells) - 1 + LAST_CELL_TO_ARM + 1
    session.burst(5, armed - RUN_END_TO_COUNT - run_cells, fault=vec.FAULT_NO_START, keep=run_cells)
    t += 8000
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    if session.block.contexts[5].state == 0:
        raise ValueError("run_before_search: context 5 did not acquire")
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, 6, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    return session.finish(t + 500), session


def run_meets_start():
    """Context 5 knows its frame. Its burst at frame position 7 loses its start and is
    cut after 20 cells, and its next burst starts two cycles after the run's end, so the
    run and the start count in the same cycle. The count advances by two and the new
    burst takes the second value."""
    session = eco_session("run_meets_start", 157)
    t = framed_isdb(session, {5: (16, 0, 6)}, session.host_free + 200)
    t = to_position(session, 5, 7, t)
    run_cells = 20
    session.burst(5, t, fault=vec.FAULT_NO_START, keep=run_cells)
    session.burst(5, t + run_cells + 2)
    t += 1100
    session.idle_until(t)
    session.expect(regs.FLAGS)
    session.expect(regs.ctx_state(5))
    session.write(regs.FLAGS, 0x3F)
    t = session.host_free + 200
    t, _ = round_robin(session, [5], t, TMCC_FRAME, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    check_count(session, 5)
    return session.finish(t + 500), session


def order_case(name):
    return lambda: run_against_move(name, 150 + list(ORDERS).index(name), ORDERS[name])


CASES = {name: order_case(name) for name in ORDERS}
CASES.update({
    "run_meets_start": run_meets_start,
    "run_before_other_start": run_before_other_start,
    "late_start_drm": late_start_drm,
    "run_before_search": run_before_search,
    "restart_in_decision": restart_in_decision,
})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="folder of the vector files")
    parser.add_argument("--only", nargs="*", help="cases to write, all by default")
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    args = parser.parse_args()
    RUNS.update(CASES)
    vec.GENERATOR = "python3 model/timing_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--only", *(args.only or CASES)]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
