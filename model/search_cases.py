#!/usr/bin/env python3
"""Bench cases of release 2.1 for ruled-out phases, search ranking, the second search, the
frame length and the DRM+ pair's frame."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from block import SEARCH_PASS  # noqa: E402
from cases import RUNS, acquire_all, at_24_lanes, final_reads, setup  # noqa: E402
from session import GUARD_RATIO, HOST_OP, Session  # noqa: E402
from standards import DRM, ISDB, STANDARDS  # noqa: E402
from stimulus import Channel  # noqa: E402
from timing_cases import ARM_TO_RESULT_BY_LANES, LAST_CELL_TO_ARM  # noqa: E402

NO_PEAK = 0xFFFFFFFF


def pin_result(session, symbol):
    """Where the burst is searched, give the model the RTL's cycle of the result, so that
    bursts close to the search's end have one outcome."""
    search = session.block.search
    if search is not None and search.symbol is symbol:
        if session.block.lanes not in ARM_TO_RESULT_BY_LANES:
            raise ValueError(f"the result's cycle is not known at {session.block.lanes} lanes")
        session.block.pin_search_result(symbol.end + LAST_CELL_TO_ARM
                                        + ARM_TO_RESULT_BY_LANES[session.block.lanes])
    return search is not None and search.symbol is symbol


def searched(session, symbol):
    search = session.block.search
    return search is not None and search.symbol is symbol


def read_after_search(session):
    """SEARCH_LAST and CTX_STATE of the searched context once the running search has ended."""
    search = session.block.search
    session.idle_until(search.end[1] + 200)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(search.symbol.context))
    return session.host_free + 200


def read_search_busy(session):
    """SEARCH inside the second pass of the running search."""
    search = session.block.search
    session.expect(regs.SEARCH, at=search.start[1] + SEARCH_PASS[1] + 40)


def restart_word(standard):
    return regs.config_word(True, standard, GUARD_RATIO[standard], restart=True)


# Ruled-out phases

def ruled_out_at_end():
    """One ISDB-Tsb context, 512-cell bursts 1,114 cycles apart. The search of burst 1 finds
    no peak, and its result comes after burst 5 of the same pilot phase has started and before
    it ends, so that phase is ruled out at burst 5's end and burst 5 is not searched. Burst 6
    is, and the context acquires at its third search, on burst 11."""
    session = Session("ruled_out_at_end", 201, reg_phase_ps=12500)
    session.frame = [8, 16]
    setup(session, standards=(ISDB,))
    c = 5
    session.configure_context(c, ISDB)
    session.enable()
    session.transmitter(c, ISDB, Channel(offset=-7, frequency=0.04, slope=0.0004, noise=50)).position = 2
    t = session.host_free + 200
    searches = []
    for n in range(1, 20):
        symbol = session.burst(c, t)
        if pin_result(session, symbol):
            searches.append(n)
        if n == 5:
            session.expect(regs.SEARCH, at=symbol.end + 100)
        t += 1114
    if searches[:3] != [1, 6, 11] or session.block.contexts[c].state == 0:
        raise ValueError(f"ruled_out_at_end: bursts {searches} searched")
    session.idle_until(t)
    final_reads(session, [c])
    return session.finish(t + 500), session


# Phases ruled out before the restart. At 24 lanes the first search's result comes 12
# cycles before the third burst starts, so that burst is searched as well and rules out
# phase 3, while the fourth ends under its search.
RULED_OUT_BEFORE_RESTART = {8: 0b0010, 24: 0b1010}


def ruled_out_at_end_24():
    """At 24 lanes a search's result comes 2,216 cycles after its burst's start, and at the
    1,024-cycle spacing the context's next burst of the same phase starts 4,096 cycles or more
    after it, so a ruling never meets a burst of its own phase. The clearing of the mask can.
    One ISDB-Tsb context
    with CTX_THRESHOLD at 0xFFFFFFFF sends 512-cell bursts 1,960 cycles apart, so that each
    search's result comes 256 cycles after the next start cell and 255 before that burst's
    end. Bursts 1 to 4 are searched and each rules out its phase, and the fourth ruling clears
    the mask while burst 5, of burst 1's phase, is written. Burst 5 is therefore searched."""
    session = Session("ruled_out_at_end_24", 211, reg_phase_ps=12500)
    if session.block.passes != 3:
        raise ValueError("ruled_out_at_end_24: the case is written for 24 lanes (--lanes 24)")
    session.frame = [8, 16]
    setup(session, standards=(ISDB,))
    c = 5
    session.configure_context(c, ISDB, threshold=NO_PEAK)
    session.enable()
    session.transmitter(c, ISDB, Channel(offset=-7, frequency=0.04, slope=0.0004, noise=50)).position = 2
    context = session.block.contexts[c]
    t = session.host_free + 200
    searches = []
    for n in range(1, 9):
        session.block.advance(t)
        ruled_out_at_start = context.ruled_out
        symbol = session.burst(c, t)
        if pin_result(session, symbol):
            searches.append(n)
        if n == 5:
            if not ruled_out_at_start >> (symbol.position % 4) & 1 or context.ruled_out != 0:
                raise ValueError(f"ruled_out_at_end_24: burst 5 is not ruled out at its start "
                                 f"({ruled_out_at_start:04b}) and clear at its end")
            read_search_busy(session)
        t += 1960
    if searches != list(range(1, 9)):
        raise ValueError(f"ruled_out_at_end_24: bursts {searches} searched")
    session.idle_until(t)
    final_reads(session, [c])
    return session.finish(t + 500), session


def restart_clears_mask():
    """One ISDB-Tsb context with CTX_THRESHOLD at 0xFFFFFFFF. Its burst of pilot phase 1 is
    searched and rules that phase out. After the result a burst of phase 1 starts, and
    CTX_CONFIG.restart takes effect between 200 and 310 cycles after its start cell. The
    restart clears the mask, so the burst is searched."""
    session = Session("restart_clears_mask", 202, reg_phase_ps=28900)
    session.frame = [8, 16]
    setup(session, standards=(ISDB,))
    c = 5
    session.configure_context(c, ISDB, threshold=NO_PEAK)
    session.enable()
    session.transmitter(c, ISDB, Channel(offset=3, noise=50)).position = 0
    t = session.host_free + 200
    first = session.burst(c, t)
    if not pin_result(session, first) or first.position % 4 != 1:
        raise ValueError("restart_clears_mask: the first burst is not searched on phase 1")
    for n in range(3):
        t += 1114
        session.burst(c, t)
    t = read_after_search(session)
    if session.block.contexts[c].ruled_out != RULED_OUT_BEFORE_RESTART[session.block.lanes]:
        raise ValueError(f"restart_clears_mask: phases {session.block.contexts[c].ruled_out:04b} "
                         "are ruled out before the restart")

    # the host write starts inside the burst, but the model takes it first, which is the same
    # for a context in acquisition once the mask is judged at the burst's end
    start = session.host_free + 200
    operation = start + 200
    address = regs.ctx_config(c)
    session.vectors.host.append(vec.HostOp(operation, vec.OP_WRITE, address, restart_word(ISDB)))
    session.block.write(start, address, restart_word(ISDB), performed=(operation, operation + HOST_OP))
    session.host_free = operation + HOST_OP
    symbol = session.burst(c, start)
    if not searched(session, symbol) or symbol.position % 4 != 1:
        raise ValueError("restart_clears_mask: the burst after the restart is not searched")
    read_search_busy(session)
    t = read_after_search(session)
    return session.finish(t + 500), session


# Search ranking

def silent_context_rank():
    """Context 2 is enabled in acquisition and its tuner sends nothing, while context 10
    sends DRM+ bursts 5,400 cycles apart. Every burst of context 10 is searched and it
    acquires. Then context 2 sends one burst, which is searched, and context 10 is restarted:
    its first search after the restart comes after that of context 2, so context 2 ranks
    above it, but having sent nothing since, it keeps no burst of context 10 from its search."""
    session = Session("silent_context_rank", 203, reg_phase_ps=4700)
    session.frame = [8, 16]
    setup(session, standards=(DRM,))
    silent, seeker = 2, 10
    session.configure_context(silent, DRM)
    session.configure_context(seeker, DRM)
    session.enable()
    session.transmitter(silent, DRM, Channel(offset=2, noise=60)).position = 3
    session.transmitter(seeker, DRM, Channel(offset=-5, frequency=0.06, noise=60)).position = 6
    spacing = 5400
    t = session.host_free + 200

    def seeker_bursts(count):
        nonlocal t
        for n in range(count):
            symbol = session.burst(seeker, t)
            if session.block.contexts[seeker].state == 0 and not searched(session, symbol):
                raise ValueError(f"silent_context_rank: burst {symbol.burst} is not searched")
            if searched(session, symbol):
                t = read_after_search(session)
            t = max(t, symbol.start + spacing)

    seeker_bursts(6)
    if session.block.contexts[seeker].state != 1:
        raise ValueError("silent_context_rank: context 10 did not acquire")

    symbol = session.burst(silent, t)
    if not searched(session, symbol):
        raise ValueError("silent_context_rank: the burst of context 2 is not searched")
    t = read_after_search(session)
    session.write(regs.ctx_config(seeker), restart_word(DRM), at=t)
    t = session.host_free + 200
    seeker_bursts(8)
    if session.block.contexts[seeker].state != 1:
        raise ValueError("silent_context_rank: context 10 did not acquire again")
    session.idle_until(t)
    final_reads(session, [silent, seeker])
    return session.finish(t + 500), session


# Cycles from a burst's start to the read of SEARCH_LAST inside its search. The search runs
# from cycle 522 of the burst to the result at 4,720 at 8 lanes and at 2,216 at 24 lanes.
SEARCH_LAST_READ = {8: 2400, 24: 1400}


def sixteen_without_station():
    """All 16 contexts DRM+ in acquisition with CTX_THRESHOLD at 0xFFFFFFFF, bursts of the 16
    in turn, two rounds at 4,330 cycles and one at 8,000. No burst ends while a search runs,
    so no context is waiting and every burst is searched. SEARCH_LAST is read during each
    search and names the context searched before."""
    session = Session("sixteen_without_station", 204, reg_phase_ps=19300)
    session.frame = [8, 16]
    setup(session, standards=(DRM,))
    for c in range(16):
        session.configure_context(c, DRM, threshold=NO_PEAK)
    session.enable()
    for c in range(16):
        session.transmitter(c, DRM, Channel(offset=c % 9 - 4, noise=60)).position = c % 8
    t = session.host_free + 200
    for spacing, count in ((4330, 32), (8000, 16)):
        for n in range(count):
            symbol = session.burst(n % 16, t)
            if not pin_result(session, symbol):
                raise ValueError(f"sixteen_without_station: burst {symbol.burst} is not searched")
            session.expect(regs.SEARCH_LAST, at=t + SEARCH_LAST_READ[session.block.lanes])
            t += spacing
    t = read_after_search(session)
    session.expect(regs.FLAGS)
    return session.finish(t + 500), session


# Second search

def second_search_failed_estimate():
    """An ISDB-Tsb context tracks past its CTX_GAINS[31:24] updates, and its next symbol of
    count 0 ends at carrier 299, before its last pilot. Its estimate is discarded and its bank
    freed, so it is not searched, and the second search waits for the next symbol of count 0."""
    session = Session("second_search_failed_estimate", 205, reg_phase_ps=33100)
    session.frame = [8, 16]
    setup(session, standards=(ISDB,))
    c = 7
    session.configure_context(c, ISDB)
    session.enable()
    session.transmitter(c, ISDB, Channel(offset=4, frequency=-0.05, slope=0.0005, noise=50)).position = 0
    t = acquire_all(session, {c: None}, session.host_free + 200, rounds=16)
    context = session.block.contexts[c]
    frame = session.frame[ISDB]
    updates = session.block.rw[regs.ctx_gains(c)] >> 24
    while (context.position + 1) % frame != 0 or context.state != 1 or context.loop.count < updates:
        symbol, t = session.burst_when_clear(c, t)
        t += 1100
    session.idle_until(t)
    session.expect(regs.ctx_state(c))
    t = session.host_free + 200
    symbol = session.burst(c, t, keep=300)
    if symbol is None or symbol.estimated or searched(session, symbol):
        raise ValueError("second_search_failed_estimate: the cut burst is estimated or searched")
    session.expect(regs.SEARCH, at=t + 400)
    session.expect(regs.FLAGS)
    session.write(regs.FLAGS, regs.FLAG_LOST_PILOT)
    t += 1100
    researched = None
    for n in range(frame + 2):
        symbol, t = session.burst_when_clear(c, t)
        if searched(session, symbol):
            researched = symbol
            read_search_busy(session)
            t = max(t + 1100, read_after_search(session))
        else:
            t += 1100
    if researched is None or researched.position != 0 or context.state != 2:
        raise ValueError("second_search_failed_estimate: no second search on the next count 0")
    session.idle_until(t)
    final_reads(session, [c])
    return session.finish(t + 500), session


# Frame length

def frame_length_lowered():
    """A DRM+ context tracks on frames of 16 symbols. Between its symbols of count 10 and 11
    the host writes STD_FRAME 8, so the next symbol counts 3 and the counts stay within 0 to
    7, with a frame mark at each count 0."""
    session = Session("frame_length_lowered", 206, reg_phase_ps=25700)
    session.frame = [16, 16]
    setup(session, standards=(DRM,))
    c = 12
    session.configure_context(c, DRM)
    session.enable()
    session.transmitter(c, DRM, Channel(offset=6, frequency=0.08, slope=0.0006, noise=60)).position = 14
    t = acquire_all(session, {c: None}, session.host_free + 200, spacing=5400, rounds=8)
    context = session.block.contexts[c]
    while context.state != 2 or context.position != 10:
        symbol, t = session.burst_when_clear(c, t)
        t += 1100
    session.idle_until(t)
    session.expect(regs.ctx_state(c))
    session.write(regs.std_frame(DRM), 8)
    t = session.host_free + 200
    for n in range(3):
        symbol, t = session.burst_when_clear(c, t)
        t += 1100
    session.idle_until(t)
    session.expect(regs.ctx_state(c))
    if context.position != 5:
        raise ValueError(f"frame_length_lowered: count {context.position} after the change")
    t = session.host_free + 200
    for n in range(12):
        symbol, t = session.burst_when_clear(c, t)
        t += 1100
    session.idle_until(t)
    final_reads(session, [c])
    return session.finish(t + 500), session


# DRM+ pair

def pair_frame_partner_24():
    """At 24 lanes, contexts 0 and 1 DRM+ with CONTROL.pair carry the same symbols, context 1's
    copy 600 cycles after context 0's. Context 0's frame start is searched, and context 1's
    copy of it is the only partner burst within 2,048 cycles. Context 0's confirming symbol
    starts 1,900 cycles after that copy, and context 1's copy of the confirming symbol starts
    24 cycles after the confirming symbol's last pilot. The partner's frame position 0 is its
    copy of the searched symbol, so its copy of the confirming symbol counts 1.

    Context 4 tracks on its own, and its burst right before the confirming symbol holds bank 0
    until its estimate, so that the confirming symbol takes bank 1. The copy 24 cycles after
    its last pilot then finds bank 0 free, and the model need not know whether the confirming
    symbol's reader has started."""
    session = Session("pair_frame_partner_24", 207, reg_phase_ps=8300)
    if session.block.passes != 3:
        raise ValueError("pair_frame_partner_24: the case is written for 24 lanes (--lanes 24)")
    session.frame = [8, 16]
    setup(session, standards=(DRM,))
    session.expect(regs.INFO)
    standard = STANDARDS[DRM]
    other, offset, other_offset = 4, 5, 3

    # context 4 acquires and stops on a symbol whose next last pilot is the last active carrier
    session.configure_context(other, DRM)
    session.enable()
    session.transmitter(other, DRM, Channel(offset=other_offset, frequency=-0.04, noise=60)).position = 6
    t = acquire_all(session, {other: None}, session.host_free + 200, spacing=2500, rounds=8)
    while session.block.contexts[other].state != 1 or (session.block.contexts[other].position + 1) % 4 != 2:
        symbol, t = session.burst_when_clear(other, t)
        t += 2500

    # the pair, from a symbol before its frame start
    session.idle_until(t)
    for c in (0, 1):
        session.configure_context(c, DRM)
    session.enable(pair=True)
    for c in (0, 1):
        session.transmitter(c, DRM, Channel(offset=offset, frequency=0.07, slope=0.0005, noise=60),
                            seed=2070).position = 7
    t = session.host_free + 200
    for n in range(2):
        symbol = session.burst(0, t)
        session.burst(1, t + 600)
        t += 3000
    frame_start = session.block.search
    if frame_start is None or frame_start.symbol is not symbol:
        raise ValueError("pair_frame_partner_24: context 0's frame start is not searched")

    # context 4 ends at its last pilot as the confirming symbol starts, which its copy cuts
    confirming = frame_start.symbol.start + 600 + 1900
    keep = standard.last + other_offset + 1
    session.burst(other, confirming - keep, keep=keep)
    if confirming - keep <= frame_start.end[1]:
        raise ValueError("pair_frame_partner_24: context 4's burst starts inside the search")
    last_pilot = standard.pilots[1][-1].carrier + offset
    symbol = session.burst(0, confirming, keep=last_pilot + 24)
    copy = session.burst(1, confirming + last_pilot + 24)
    if symbol.bank != 1 or copy.bank != 0 or session.block.contexts[1].position != 1 or not copy.tracked:
        raise ValueError("pair_frame_partner_24: the partner's copy of the confirming symbol "
                         f"counts {session.block.contexts[1].position}")
    session.idle_until(confirming + 1000)
    for c in (0, 1):
        session.expect(regs.ctx_state(c))

    # the pair tracks to the end of the frame
    t = confirming + 2500
    for n in range(6):
        session.burst(0, t)
        session.burst(1, t + 600)
        t += 2500
    session.idle_until(t)
    final_reads(session, (0, 1, other))
    for c in (0, 1):
        if session.block.contexts[c].state == 0 or session.block.contexts[c].position != 7:
            raise ValueError(f"pair_frame_partner_24: context {c} ends at count "
                             f"{session.block.contexts[c].position}")
    return session.finish(t + 500), session


CASES = {
    "ruled_out_at_end": ruled_out_at_end,
    "restart_clears_mask": restart_clears_mask,
    "silent_context_rank": silent_context_rank,
    "sixteen_without_station": sixteen_without_station,
    "second_search_failed_estimate": second_search_failed_estimate,
    "frame_length_lowered": frame_length_lowered,
}
CASES_24_LANES = {
    "ruled_out_at_end_24": ruled_out_at_end_24,
    "restart_clears_mask_24": at_24_lanes(restart_clears_mask),
    "silent_context_rank_24": at_24_lanes(silent_context_rank),
    "sixteen_without_station_24": at_24_lanes(sixteen_without_station),
    "second_search_failed_estimate_24": at_24_lanes(second_search_failed_estimate),
    "frame_length_lowered_24": at_24_lanes(frame_length_lowered),
    "pair_frame_partner_24": pair_frame_partner_24,
}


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
    vec.GENERATOR = "python3 model/search_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--only", *(args.only or cases)]
    if args.lanes != regs.LANES:
        sys.argv += ["--lanes", str(args.lanes)]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
