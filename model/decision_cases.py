#!/usr/bin/env python3
"""Bench cases of release 2.3: a bank between a burst's end and its search decision, and the
bursts that start while a DRM+ candidate awaits its rejection."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from bank_cases import (NO_PEAK, NO_RESEARCH, WRITE_PERFORMED, after_search, searched,  # noqa: E402
                        to_last_pilot)
from bank_reuse_cases import isdb_transmitter  # noqa: E402
from block import END_TO_FAILED_ESTIMATE  # noqa: E402
from cases import RUNS, acquire_all, at_24_lanes, eco_session, final_reads, round_robin  # noqa: E402
from search_cases import restart_word  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel  # noqa: E402

# DRM+ contexts in acquisition that never find a peak, and the tracked ISDB-Tsb context
SEEKERS_A = (2, 3, 4, 5)
SEEKERS_B = (6, 7, 8, 9)
TRACKED = 12

# Cycles from a read of FLAGS to the start cell that it follows
FLAGS_AFTER_START = 150


def decision_session(name, seed):
    """Both standards loaded, the DRM+ contexts of both groups in acquisition with no possible
    peak, and the ISDB-Tsb context acquired and tracked with no confirming search."""
    session = eco_session(name, seed, standards=(DRM, ISDB))
    for c in SEEKERS_A + SEEKERS_B:
        session.configure_context(c, DRM, threshold=NO_PEAK)
        session.transmitter(c, DRM, Channel(offset=c - 5, frequency=0.03, noise=60))
    session.configure_context(TRACKED, ISDB, gains=NO_RESEARCH)
    session.enable()
    isdb_transmitter(session, TRACKED, 5, -4)
    t = acquire_all(session, {TRACKED: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [TRACKED], t, 3, 1100)
    session.idle_until(t)
    return session


def restart(session, contexts):
    """CTX_CONFIG.restart of each context, so that none is waiting or passed over and each
    ranks as not searched."""
    for c in contexts:
        session.write(regs.ctx_config(c), restart_word(DRM))
    return session.host_free + 200


def random_cells(session, count):
    return [int(w) for w in session.rng.integers(0, 1 << 32, count)]


# A later burst's bank is free while an earlier burst's search is still to be armed

# Idle cycles between A's end and B's start cell, and T's start cell counted from A's, in every
# cycle from B's end to the cycle before A's decision
LATER_GAPS = (0, 1, 2)
A_DECISION = 8
LATER_TRIALS = tuple((gap, start) for gap in LATER_GAPS for start in range(gap + 4, A_DECISION + 2))


def later_burst_frees_bank(trials=LATER_TRIALS):
    """A's 2-cell burst ends in b_A, B's 2-cell burst starts g = 0 to 2 cycles later and ends
    in b_B, and T's 512-cell burst starts in every cycle from b_B to b_A + 7. A is to be
    searched, so its search is armed at b_A + 8 and B's burst, decided at b_B + 8, is not
    searched. B's bank is therefore free from b_B, and T takes it and is tracked, while A's
    search goes on. FLAGS must read 0 after T's start cell, and SEARCH_LAST must name A."""
    name = "later_burst_frees_bank"
    session = decision_session(name, 191)
    contexts = session.block.contexts
    cells = STANDARDS[ISDB].burst_cells
    t = session.host_free + 200
    for n, (gap, start) in enumerate(trials):
        a, b = SEEKERS_A[n % len(SEEKERS_A)], SEEKERS_B[n % len(SEEKERS_B)]
        session.idle_until(t)
        t = restart(session, (a, b))
        first = session.burst(a, t, keep=2)
        search = searched(session, first, name)
        second = session.burst(b, t + 2 + gap, keep=2)
        if session.block.search is not search or second.bank == first.bank or not contexts[b].waiting:
            raise ValueError(f"{name}: B's burst at g = {gap} is searched or shares A's bank")
        tracked = session.burst(TRACKED, t + start, pad=512 - cells)
        if tracked is None or tracked.bank != second.bank or not tracked.estimated \
                or session.block.search is not search:
            raise ValueError(f"{name}: T's burst at {start} cycles after A's start does not take B's bank")
        session.expect(regs.FLAGS, at=t + start + FLAGS_AFTER_START)
        t = after_search(session, search, name)
        session.expect(regs.SEARCH_LAST)
        t = session.host_free + 200
    session.idle_until(t)
    final_reads(session, [TRACKED])
    return session.finish(session.host_free + 200), session


# A start takes the bank of a burst whose search is still to be armed

TAKE_CARRIER = 500
TAKE_CELLS = 12
TAKE_STARTS = tuple(range(0, A_DECISION + 1))

# A foreground DRM+ context in acquisition whose search is the last one to run before the trials
FOREGROUND = 1


def takes_bank_before_arm(trials=TAKE_STARTS):
    """T's 512-cell burst ends in b_1 in bank 0. A's 2-cell burst at carriers 500 and 501
    starts in b_1, takes bank 1, because T's rotation reader is far below carrier 500, and
    is to be searched. T's next burst, 12 cells from carrier 500, starts k = 0 to 8 cycles
    after A's end, up to the cycle of A's decision. Bank 0 is not free, so it takes A's bank,
    which is searching from A's end, and A's search is abandoned before it is armed. That
    burst ends without its last pilot, so FLAGS must read search_abandoned and lost_pilot,
    and SEARCH must read idle. The abandon leaves A waiting, so A is restarted again with the
    next trial's contexts. Context 1, in acquisition, is searched once before the trials. No
    search starts after it, and it must not be made waiting by an abandon, because A of the
    next trial would then be refused for rank."""
    name = "takes_bank_before_arm"
    session = decision_session(name, 192)
    cells = STANDARDS[ISDB].burst_cells
    session.configure_context(FOREGROUND, DRM, threshold=NO_PEAK)
    session.transmitter(FOREGROUND, DRM, Channel(offset=-3, frequency=0.03, noise=60))
    foreground = session.burst(FOREGROUND, session.host_free + 200, pad=512 - STANDARDS[DRM].burst_cells)
    t = after_search(session, searched(session, foreground, name), name)
    previous = ()
    for n, start in enumerate(trials):
        a, b = SEEKERS_A[n % len(SEEKERS_A)], SEEKERS_B[n % len(SEEKERS_B)]
        session.idle_until(t)
        t = restart(session, previous + (a, b))
        previous = (a,)
        whole = session.burst(TRACKED, t, pad=512 - cells)
        held = session.burst(a, whole.end, first=TAKE_CARRIER, cells=random_cells(session, 2))
        search = searched(session, held, name)
        if whole.bank != 0 or held.bank != 1:
            raise ValueError(f"{name}: T's burst and A's burst are not in banks 0 and 1")
        taking = session.burst(TRACKED, held.end + start, first=TAKE_CARRIER,
                               cells=random_cells(session, TAKE_CELLS))
        lost = session.block.abandoned_searches
        if taking is None or taking.bank != held.bank or not lost or lost[-1][0] != held.burst \
                or taking.last_pilot_index is not None:
            raise ValueError(f"{name}: T's burst at k = {start} does not take A's bank")
        session.expect(regs.FLAGS, at=taking.start + FLAGS_AFTER_START)
        session.expect(regs.SEARCH)
        session.write(regs.FLAGS, 0x3F)
        t = session.host_free + 1100
    session.idle_until(t)
    final_reads(session, [TRACKED])
    return session.finish(session.host_free + 200), session


# A candidate's next burst while its pilot list is read again

CANDIDATE = 3

# Idle cycles from the cut burst's end to the next start cell, cells of the cut burst, cycles
# from the write's operation to the cut burst's start cell, and the list entry written
LIST_TRIALS = (
    (0, 1, 60, 0), (1, 150, 45, 26), (0, 75, 71, 12), (1, 2, 52, 3),
    (2, 40, 66, 25), (4, 120, 48, 7), (6, 10, 58, 19), (8, 149, 70, 1), (9, 5, 63, 14),
)


def candidate_next_in_list_write(trials=LIST_TRIALS):
    """DRM+ context 3 becomes a candidate on its frame start. The host writes one word of the
    pilot list of the next symbol's phase with the word it holds, 10 to 50 cycles before that
    symbol starts. The symbol has 1 to 150 cells, so it ends without its last pilot in b, and
    the block rejects the candidate at the failed estimate, in b + 9. The context's next
    burst of 512 cells starts in b + g. With g up to 8 it is a burst of the candidate, which
    is neither rotated nor searched, and it takes bank 1, because the cut burst holds bank 0
    up to its failed estimate. With g = 9 it is a burst of a context in acquisition and is
    searched. Nothing is sent east or west at any g."""
    name = "candidate_next_in_list_write"
    session = eco_session(name, 193, standards=(DRM,))
    session.configure_context(CANDIDATE, DRM)
    session.enable()
    tx = session.transmitter(CANDIDATE, DRM, Channel(offset=3, frequency=0.05, noise=60))
    tx.position = 0
    pad = 512 - STANDARDS[DRM].burst_cells
    t = session.host_free + 200
    for gap, short, lead, entry in trials:
        t = to_candidate(session, name, t)

        # the write, performed WRITE_PERFORMED cycles into its operation
        phase = (session.block.contexts[CANDIDATE].position + 1) % session.frame[DRM] % 4
        address = regs.pilot_entry(DRM, phase, entry)
        operation = session.host_free + 200
        performed = (operation + WRITE_PERFORMED[0], operation + WRITE_PERFORMED[1])
        session.write(address, session.block.pilot_list[address - regs.PILOT_LIST], at=operation,
                      performed=performed)
        start = operation + lead
        if not (10 <= start + 1 - performed[1] and start + 1 - performed[0] <= 50):
            raise ValueError(f"{name}: the write is not 10 to 50 cycles before the cut burst")

        cut = session.burst(CANDIDATE, start, keep=short)
        if cut.last_pilot_index is not None or cut.held is None or cut.bank != 0 \
                or session.block.contexts[CANDIDATE].state != 0:
            raise ValueError(f"{name}: the cut burst does not wait for its failed estimate in bank 0")
        following = session.burst(CANDIDATE, cut.end + gap, pad=pad, named_bank=0 if gap == 9 else None)
        if gap <= END_TO_FAILED_ESTIMATE - 1:
            if not following.of_candidate or following.bank == cut.bank or session.block.search is not None:
                raise ValueError(f"{name}: the burst at g = {gap} is not one of the candidate")
            session.expect(regs.SEARCH, at=following.end + 150)
        else:
            search = searched(session, following, name)
            session.expect(regs.SEARCH, at=search.start[1] + 150)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        t = max(following.end + 300, session.host_free + 200)
    session.idle_until(t)
    final_reads(session, [CANDIDATE])
    return session.finish(session.host_free + 200), session


# A candidate's next burst before the rejection by a step sum or a counted run

# Idle cycles from the end of the rejecting burst, cut right after its last pilot, to the next
# start cell, and cells of the rejecting run
STEP_GAPS = (0, 1, 3, 5, 7)
RUN_CELLS = (5, 1)
REJECTION_TRIALS = tuple(("step", gap) for gap in STEP_GAPS) + tuple(("run", cells) for cells in RUN_CELLS)


def candidate_next_before_rejection(trials=REJECTION_TRIALS):
    """DRM+ context 3 becomes a candidate on its frame start, and the context's next burst
    rejects it before its 512-cell burst after that has started. In the first trials the
    rejecting burst holds random cells and ends right after its last pilot, in b, so its step
    sum does not hold at its estimate, and the 512-cell burst starts in b + g. In the last
    trials the rejecting symbol is a run of 1 or 5 cells with no start cell, ended by a gap in
    e and counted in e + 2, and the 512-cell burst starts in e + 1. Either way the 512-cell
    burst is one of the candidate, neither rotated nor searched."""
    name = "candidate_next_before_rejection"
    session = eco_session(name, 194, standards=(DRM,))
    session.configure_context(CANDIDATE, DRM)
    session.enable()
    tx = session.transmitter(CANDIDATE, DRM, Channel(offset=3, frequency=0.05, noise=60))
    tx.position = 0
    pad = 512 - STANDARDS[DRM].burst_cells
    context = session.block.contexts[CANDIDATE]
    t = session.host_free + 200
    for kind, value in trials:
        t = to_candidate(session, name, t)
        if kind == "step":
            keep = to_last_pilot(session, CANDIDATE, DRM)
            rejecting = session.burst(CANDIDATE, t, cells=random_cells(session, keep))
            if rejecting.last_pilot_index != keep - 1 or context.state != 0 or rejecting.rotation_cells:
                raise ValueError(f"{name}: the random burst does not reject the candidate at its estimate")
            start = rejecting.end + value
        else:
            session.burst(CANDIDATE, t, fault=vec.FAULT_NO_START, keep=value)
            if context.state != 0:
                raise ValueError(f"{name}: the run does not reject the candidate")
            start = t + value + 1
        following = session.burst(CANDIDATE, start, pad=pad)
        if not following.of_candidate or session.block.search is not None:
            raise ValueError(f"{name}: the burst after the {kind} trial is not one of the candidate")
        session.expect(regs.SEARCH, at=following.end + 150)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        t = max(following.end + 300, session.host_free + 200)
    session.idle_until(t)
    final_reads(session, [CANDIDATE])
    return session.finish(session.host_free + 200), session


# A confirming burst decides its candidate whatever the context's next start or run does

# Kind of the event behind the confirming burst and its start, in cycles after that burst's end
CONFIRM_TRIALS = (("run", 1), ("drop", 0), ("run", 5), ("drop", 3), ("run", 10), ("drop", 8))


def confirming_burst_decides(trials=CONFIRM_TRIALS):
    """DRM+ context 3 becomes a candidate on its frame start, and its next burst, a whole
    symbol up to its last pilot, ends in b = p + 1 and confirms the candidate at its estimate
    in p + 16. Before that a run of one cell of the context at carrier 500 counts, or a start
    of the context at carrier 500 finds no bank and is dropped, because the confirming burst
    waits for its estimate in bank 1 and the rotation of ISDB-Tsb context 12 reads bank 0
    below carrier 500. Neither is the candidate's next symbol, so neither rejects it: the
    confirming burst is sent east with its words, CTX_STATE must read state 1 with the frame
    known, and the context's later symbols are tracked. The context is then restarted for
    the next trial."""
    name = "confirming_burst_decides"
    session = eco_session(name, 195, standards=(DRM, ISDB))
    session.configure_context(CANDIDATE, DRM)
    session.configure_context(TRACKED, ISDB, gains=NO_RESEARCH)
    session.enable()
    tx = session.transmitter(CANDIDATE, DRM, Channel(offset=3, frequency=0.05, noise=60))
    # symbols before the first frame start fill both banks, which a cut symbol rotates beyond its cells
    tx.position = 5
    isdb_transmitter(session, TRACKED, 5, -4)
    t = acquire_all(session, {TRACKED: None}, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, [TRACKED], t, 2, 1100)
    context = session.block.contexts[CANDIDATE]
    for kind, after in trials:
        session.idle_until(t)
        t = to_candidate(session, name, session.host_free + 200)
        if kind == "drop":
            keep = to_last_pilot(session, TRACKED, ISDB)
            rotating = session.burst(TRACKED, t, keep=keep)
            t += keep
        keep = to_last_pilot(session, CANDIDATE, DRM)
        confirming = session.burst(CANDIDATE, t, keep=keep)
        if context.state != 1 or confirming.rotation_cells == 0:
            raise ValueError(f"{name}: the confirming burst does not confirm the candidate")
        if kind == "run":
            session.burst(CANDIDATE, confirming.end + after, fault=vec.FAULT_NO_START, first=TAKE_CARRIER,
                          cells=random_cells(session, 1))
        else:
            dropped = session.burst(CANDIDATE, confirming.end + after, first=TAKE_CARRIER,
                                    cells=random_cells(session, TAKE_CELLS))
            if dropped is not None or rotating.bank == confirming.bank:
                raise ValueError(f"{name}: the start {after} cycles after the confirming burst is not dropped")
        if context.state != 1:
            raise ValueError(f"{name}: the {kind} rejects the candidate")
        t = session.host_free + 200
        session.idle_until(confirming.end + 600)
        session.expect(regs.ctx_state(CANDIDATE))
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        t, _ = round_robin(session, [CANDIDATE], session.host_free + 200, 2, 1100)
        session.idle_until(t)
        session.write(regs.ctx_config(CANDIDATE), restart_word(DRM))
        t = session.host_free + 200
    session.idle_until(t)
    final_reads(session, [CANDIDATE, TRACKED])
    return session.finish(session.host_free + 200), session


def to_candidate(session, name, t):
    """Bursts of the candidate context up to its frame start, which is searched and makes the
    context a candidate. Returns the time after the search."""
    tx = session.transmitters[CANDIDATE]
    while tx.position != 0:
        symbol, t = session.burst_when_clear(CANDIDATE, t)
        t += 300
    session.block.advance(t)
    if session.block.search is not None:
        t = session.block.search.end[1] + 200
    start = session.burst(CANDIDATE, t)
    t = after_search(session, searched(session, start, name), name)
    if session.block.contexts[CANDIDATE].state != 3:
        raise ValueError(f"{name}: the frame start gives no candidate")
    session.expect(regs.ctx_state(CANDIDATE))
    return session.host_free + 200


CASES = {
    "later_burst_frees_bank": later_burst_frees_bank,
    "takes_bank_before_arm": takes_bank_before_arm,
    "candidate_next_in_list_write": candidate_next_in_list_write,
    "candidate_next_before_rejection": candidate_next_before_rejection,
    "confirming_burst_decides": confirming_burst_decides,
}

CASES_24_LANES = {f"{name}_24": at_24_lanes(build) for name, build in CASES.items()}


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
    vec.GENERATOR = "python3 model/decision_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--lanes", str(args.lanes),
                "--only", *(args.only or cases)]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
