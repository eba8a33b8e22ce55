#!/usr/bin/env python3
"""Bench cases of release 2.2: a bank taken again soon after a burst's end, after a core reset,
before the burst's search decision, behind a failed count-0 symbol and behind a failed loop
slot."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from bank_cases import (NO_PEAK, NO_RESEARCH, after_search, cut_under_search,  # noqa: E402
                        failed_candidate, searched, to_last_pilot)
from block import SEARCH_PASS  # noqa: E402
from cases import RUNS, acquire_all, at_24_lanes, eco_session, final_reads, round_robin  # noqa: E402
from session import GUARD_RATIO, gains_word  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel  # noqa: E402


def isdb_transmitter(session, c, position, offset):
    tx = session.transmitter(c, ISDB, Channel(offset=offset, frequency=0.04, slope=0.0004, noise=50))
    tx.position = position
    return tx


def disable(session, contexts, standard):
    for c in contexts:
        session.write(regs.ctx_config(c), regs.config_word(False, standard, GUARD_RATIO[standard]))


# Bank and candidate after a core reset

# Idle cycles from the last register write after a core reset to the next burst. They keep
# the bursts clear of any wait that the register port adds after the reset.
RELOAD_MARGIN = 2000


def reload_after_core_reset(session, length, contexts):
    """rst_core_n low for length cycles, then the standards, the contexts and CONTROL written
    again, as a host does after a core reset. contexts maps each context to its standard and
    its configure_context options. No word of the pilot list is written, because the SRAM
    keeps the list."""
    t = session.host_free + 200
    session.reset(t, length, core=True, reg=False)
    session.host_free = t + length + 200
    session.configure_standards()
    for c, (standard, options) in contexts.items():
        session.configure_context(c, standard, **options)
    session.enable()
    return session.host_free + RELOAD_MARGIN


# The last trial's burst takes carriers 206 to 212 of its list but not its last pilot (238 to
# 244, each with bit 5 set), before the offset
RESET_LENGTHS = (2, 3, 4, 5, 6, 4)
RESET_GAPS = (0, 1, 2, 5, 8, 0)
RESET_CELLS = (1, 150, 75, 2, 120, 225)


def candidate_failed_after_core_reset():
    """The trials of candidate_failed_next, each after a core reset of 2 to 6 cycles and the
    reload of the registers: a DRM+ candidate's next burst ends without its last pilot after
    1 to 150 cells, and the 512-cell burst that starts g = 0 to 8 idle cycles later is
    searched and sends nothing east."""
    name = "candidate_failed_after_core_reset"
    session = eco_session(name, 181, standards=(DRM,))
    tx = session.transmitter(3, DRM, Channel(offset=3, frequency=0.05, noise=60))
    tx.position = 0
    for length, gap, short in zip(RESET_LENGTHS, RESET_GAPS, RESET_CELLS):
        t = reload_after_core_reset(session, length, {3: (DRM, {})})
        t = failed_candidate(session, name, t, gap, short)
    session.idle_until(t)
    final_reads(session, [3])
    return session.finish(session.host_free + 200), session


# Cells of the cut burst and idle cycles after it, first after the core reset and then after
# a rewrite of one word of each ISDB-Tsb list without its last-entry flag
RESET_CUTS = ((20, 0), (110, 2), (200, 4), (300, 6), (400, 8), (20, 8), (400, 0))
REWRITE_CUTS = ((20, 0), (200, 4), (400, 8))


def lost_pilot_after_core_reset():
    """The trials of lost_pilot_frees_bank after a core reset of 6 cycles that follows the
    loading of the standards, lists and patterns: while a search of context 9 holds bank 0,
    bursts of tracked context 5 stop after 20 to 400 cells in bank 1, and the next burst of
    context 5 starts 0 to 8 idle cycles later in the same bank. Then entry 0 of every
    ISDB-Tsb list is written again with its own word, and three trials follow."""
    name = "lost_pilot_after_core_reset"
    session = eco_session(name, 182)
    isdb_transmitter(session, 5, 3, -6)
    t = reload_after_core_reset(session, 6, {5: (ISDB, {"gains": NO_RESEARCH})})
    t = acquire_all(session, {5: None}, t, rounds=16)
    t, _ = round_robin(session, [5], t, 3, 1100)
    session.idle_until(t)
    session.configure_context(9, ISDB, threshold=NO_PEAK)
    session.transmitter(9, ISDB, Channel(offset=4, frequency=0.02, noise=60))
    t = cut_under_search(session, name, RESET_CUTS)

    session.idle_until(t)
    for q in range(4):
        address = regs.pilot_entry(ISDB, q, 0)
        session.write(address, session.block.pilot_list[address - regs.PILOT_LIST])
    t = cut_under_search(session, name, REWRITE_CUTS)
    t, _ = round_robin(session, [5], t, 2, 1100)
    session.idle_until(t)
    final_reads(session, [5, 9])
    return session.finish(session.host_free + 200), session


# Rank marks of a burst whose bank a start takes before its search decision

RANK_GAPS = (0, 1, 2, 4, 6, 8)


def waiting_after_bank_taken():
    """DRM+ contexts A (0 or 1), B (2 to 7) and C (10 to 15) in acquisition never find a peak.
    B's burst alone is searched, so C ranks above B. A's burst is searched, C's 512-cell
    burst ends during that search, and B's 512-cell burst takes C's bank g = 0 to 8 idle
    cycles later and ends after the search. C is waiting from its end, so B's burst is
    refused for rank: SEARCH must read idle, and SEARCH_LAST must still name A. Each trial
    has contexts of its own and disables them at its end."""
    name = "waiting_after_bank_taken"
    session = eco_session(name, 183, standards=(DRM,))
    session.enable()
    cells = STANDARDS[DRM].burst_cells
    contexts = session.block.contexts
    for n, gap in enumerate(RANK_GAPS):
        a, b, c = n % 2, 2 + n, 10 + n
        for x in (a, b, c):
            session.configure_context(x, DRM, threshold=NO_PEAK)
            session.transmitter(x, DRM, Channel(offset=x - 6, frequency=0.03, noise=60))
        t = session.host_free + 200
        once = session.burst(b, t, pad=512 - cells)
        t = after_search(session, searched(session, once, name), name)
        held = session.burst(a, t, pad=512 - cells)
        search = searched(session, held, name)

        # C ends so that B, starting g cycles later, ends after the search
        end = search.end[1] - 512
        waiting = session.burst(c, end - 512, pad=512 - cells)
        if not contexts[c].waiting or session.block.search is not search:
            raise ValueError(f"{name}: C does not end during the search of A")
        refused = session.burst(b, end + gap, pad=512 - cells)
        if refused.bank != waiting.bank or session.block.search is not None or not contexts[b].passed_over:
            raise ValueError(f"{name}: B does not take C's bank or is not refused at g = {gap}")
        session.expect(regs.SEARCH, at=refused.end + 150)
        session.idle_until(refused.end + session.block.passes * SEARCH_PASS[1] + 400)
        session.expect(regs.SEARCH_LAST)
        disable(session, (a, b, c), DRM)
    session.expect(regs.FLAGS)
    return session.finish(session.host_free + 200), session


# The context that ranks above the refused one, and the refused one
DECISION_PAIRS = ((1, 5), (11, 14))


def passed_over_at_decision_start():
    """DRM+ contexts W and X in acquisition never find a peak. X's burst is searched and W's
    burst ends during that search, so W is waiting and ranks above X. X's 2-cell burst is
    then refused for rank, and X's next burst starts in the cycle of that refusal, eight
    cycles after the 2-cell burst's end, in the same bank. X is passed over, so that burst
    is searched: SEARCH must read busy on X in its first pass. W is context 1, which ranks
    above X as a foreground context, and then context 11, never searched."""
    name = "passed_over_at_decision_start"
    session = eco_session(name, 184, standards=(DRM,))
    session.enable()
    cells = STANDARDS[DRM].burst_cells
    contexts = session.block.contexts
    for w, x in DECISION_PAIRS:
        for c in (w, x):
            session.configure_context(c, DRM, threshold=NO_PEAK)
            session.transmitter(c, DRM, Channel(offset=c - 6, frequency=0.03, noise=60))
        t = session.host_free + 200
        first = session.burst(x, t, pad=512 - cells)
        search = searched(session, first, name)
        session.burst(w, search.start[1] + 200, pad=512 - cells)
        if not contexts[w].waiting:
            raise ValueError(f"{name}: context {w} is not waiting")
        t = after_search(session, search, name)
        short = session.burst(x, t, keep=2)
        if session.block.search is not None or not contexts[x].passed_over:
            raise ValueError(f"{name}: the 2-cell burst of context {x} is not refused for rank")
        following = session.burst(x, short.end + 8, pad=512 - cells)
        search = searched(session, following, name)
        if following.bank != short.bank:
            raise ValueError(f"{name}: the next burst of context {x} does not take the same bank")
        session.expect(regs.SEARCH, at=search.start[1] + 150)
        t = after_search(session, search, name)
        session.expect(regs.SEARCH_LAST)
        disable(session, (w, x), DRM)
    session.expect(regs.FLAGS)
    return session.finish(session.host_free + 200), session


# Bank of a failed count-0 symbol that is due for the second search

# Cycles from the count-19 symbol's last pilot to the count-0 start cell, first carrier and
# cells of the count-0 burst, and idle cycles after it
COUNT_ZERO_TRIALS = ((5, 0, 60, 1), (12, 300, 30, 4), (20, 300, 1, 8))
NEXT_CARRIER = 400
NEXT_CELLS = 40


def failed_count_zero_frees_bank():
    """ISDB-Tsb context 5 tracks at offset +3 with CTX_GAINS[31:24] = 1 and has not had its
    second search. Its count-19 symbol is cut 5 to 20 cycles after its last pilot by its
    count-0 symbol, which stops after 1 to 60 cells without its last pilot. A count-0 burst
    that may come after the count-19 rotation has begun starts at carrier 300, above that
    rotation's reader, so that it takes the other bank. The count-1 burst starts 1 to 8 idle
    cycles later at carrier 400, also above the reader, so it needs the count-0 symbol's
    bank, which is free from that burst's end. FLAGS must read lost_pilot alone. The next
    count-0 symbol then gets the second search."""
    name = "failed_count_zero_frees_bank"
    session = eco_session(name, 185)
    session.configure_context(5, ISDB, gains=gains_word((2, 3, 6), (3, 5, 8), 1))
    session.enable()
    isdb_transmitter(session, 5, 3, 3)
    t = acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    context = session.block.contexts[5]
    frame = session.frame[ISDB]
    for after, first, cells, gap in COUNT_ZERO_TRIALS:
        while context.position != frame - 2:
            symbol, t = session.burst_when_clear(5, t)
            t += 1100
        if context.state != 1:
            raise ValueError(f"{name}: context 5 has had its second search")
        session.idle_until(t)
        keep = to_last_pilot(session, 5, ISDB) - 1 + after
        last = session.burst(5, t, keep=keep)
        zero = session.burst(5, t + keep, first=first, keep=cells)
        if last.last_pilot_index is None or zero.position != 0 or zero.last_pilot_index is not None \
                or zero.bank == last.bank:
            raise ValueError(f"{name}: the count-0 burst at {t + keep} does not cut count 19 as planned")
        following = session.burst(5, zero.end + gap, first=NEXT_CARRIER, keep=NEXT_CELLS)
        if following is None or following.bank != zero.bank:
            raise ValueError(f"{name}: the burst {gap} cycles after the count-0 burst does not take its bank")
        t = following.end + 1100
        session.idle_until(t)
        session.expect(regs.FLAGS)
        session.write(regs.FLAGS, 0x3F)
        t = session.host_free + 200

    # the second search on the next count-0 symbol
    for _ in range(2 * frame):
        symbol, t = session.burst_when_clear(5, t)
        search = session.block.search
        if search is not None and search.symbol is symbol:
            break
        t += 1100
    else:
        raise ValueError(f"{name}: no later count-0 symbol is searched")
    session.expect(regs.SEARCH, at=search.start[1] + 150)
    t = after_search(session, search, name)
    t, _ = round_robin(session, [5], t, 2, 1100)
    session.idle_until(t)
    final_reads(session, [5])
    return session.finish(session.host_free + 200), session


# A start behind a failed loop slot

# Cycles from A's last pilot to B's one-cell burst, and CONTROL[7:4]. Release 2.1 loses the
# burst at s + 12 with B's burst 12 to 15 cycles after the pilot.
SLOT_TRIALS = ((5, 2), (12, 2), (14, 2), (13, 3), (15, 3), (20, 3))
ONE_CELL_CARRIER = 500
NEXT_START = 12


def start_behind_failed_slot():
    """ISDB-Tsb contexts A = 5 and B = 9 track. A's symbol is cut 5 to 20 cycles after its last
    pilot by a one-cell burst of B in cycle s, at carrier 500 above A's rotation reader, so
    that it takes bank 1. B's next burst of 512 cells starts in cycle s + 12 and takes bank 0
    or bank 1 as A's rotation has begun or not. It is tracked with B's state as it was before
    the one-cell burst, and both contexts are tracked as usual after it. CONTROL[7:4] is 2 in
    the first three trials and 3 in the last three."""
    name = "start_behind_failed_slot"
    session = eco_session(name, 186)
    plan = {5: (3, 7), 9: (1, -4)}
    for c in plan:
        session.configure_context(c, ISDB, gains=NO_RESEARCH)
    session.enable(delay=SLOT_TRIALS[0][1])
    for c, (position, offset) in plan.items():
        isdb_transmitter(session, c, position, offset)
    t = acquire_all(session, plan, session.host_free + 200, rounds=16)
    t, _ = round_robin(session, list(plan), t, 4, 1100)
    pad = 512 - STANDARDS[ISDB].burst_cells
    for after, delay in SLOT_TRIALS:
        session.idle_until(t)
        if delay != session.delay:
            session.enable(delay=delay)
            for tx in session.transmitters.values():
                tx.delay = delay
        t = session.host_free + 200
        keep = to_last_pilot(session, 5, ISDB) - 1 + after
        cut = session.burst(5, t, keep=keep)
        start = t + keep
        updates = session.block.contexts[9].loop.count
        one = session.burst(9, start, first=ONE_CELL_CARRIER, cells=[int(session.rng.integers(0, 1 << 32))])
        if cut.last_pilot_index is None or cut.bank != 0 or one.bank != 1 or one.last_pilot_index is not None:
            raise ValueError(f"{name}: A's symbol and B's one-cell burst are not in banks 0 and 1")
        following = session.burst(9, start + NEXT_START, pad=pad, named_bank=0)
        if following is None or not following.estimated or following.rotation_cells == 0 \
                or session.block.contexts[9].loop.count != updates + 1:
            raise ValueError(f"{name}: B's burst at {start + NEXT_START} is not tracked from B's state")
        t, _ = round_robin(session, list(plan), start + NEXT_START + 1100, 2, 1100)
    session.idle_until(t)
    final_reads(session, list(plan))
    return session.finish(session.host_free + 200), session


CASES = {
    "candidate_failed_after_core_reset": candidate_failed_after_core_reset,
    "lost_pilot_after_core_reset": lost_pilot_after_core_reset,
    "waiting_after_bank_taken": waiting_after_bank_taken,
    "passed_over_at_decision_start": passed_over_at_decision_start,
    "failed_count_zero_frees_bank": failed_count_zero_frees_bank,
    "start_behind_failed_slot": start_behind_failed_slot,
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
    vec.GENERATOR = "python3 model/bank_reuse_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--lanes", str(args.lanes),
                "--only", *(args.only or cases)]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
