#!/usr/bin/env python3
"""Bench cases of acquisition at large timing slopes and of a rejected DRM+ candidate."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import registers as regs  # noqa: E402
import saloum_model  # noqa: E402
import vectors as vec  # noqa: E402
from cases import RUNS, final_reads, round_robin, setup, threshold_at  # noqa: E402
from session import THRESHOLD, Session  # noqa: E402
from standards import DRM, ISDB  # noqa: E402
from stimulus import Channel  # noqa: E402

SPACING = 5400
CONTEXT = {DRM: 6, ISDB: 11}


def search_reads(session, c, symbol):
    """After a search of the context's burst, SEARCH_LAST and CTX_STATE at the ports."""
    search = session.block.search
    if search is None or search.symbol is not symbol:
        return
    session.idle_until(search.end[1] + 100)
    session.expect(regs.SEARCH_LAST)
    session.expect(regs.ctx_state(c))


def acquire_with_reads(session, c, t, limit):
    context = session.block.contexts[c]
    for _ in range(limit):
        if context.state != 0:
            return t
        symbol, t = session.burst_when_clear(c, t)
        search_reads(session, c, symbol)
        t = max(t + SPACING, session.host_free + 200)
    raise ValueError(f"{session.name}: context {c} did not acquire")


def slope_case(name, standard, slope, offset, seed, reg_phase_ps):
    """One context from a symbol after its frame start, at a constant timing slope and a
    fractional offset: it acquires at the true offset (DRM+ on its frame start, then
    confirmed by the next symbol) and tracks the slope."""
    session = Session(name, seed, reg_phase_ps=reg_phase_ps)
    session.frame = [8, 16]
    setup(session, standards=(standard,))
    c = CONTEXT[standard]
    session.configure_context(c, standard)
    session.enable()
    tx = session.transmitter(c, standard, Channel(offset=offset, frequency=0.12, slope=slope, noise=60))
    tx.position = 1
    t = acquire_with_reads(session, c, session.host_free + 200, 24)

    # the confirming symbol and the tracked ones
    t, _ = round_robin(session, [c], t, 20, 1100, jitter=200)
    session.idle_until(t)
    final_reads(session, [c])
    context = session.block.contexts[c]
    assert context.state != 0 and context.offset == offset, f"{name}: offset {context.offset}"
    if standard == DRM:
        assert context.frame_known and context.position == (tx.position - 1) % tx.frame
    estimate = arith.wrap(context.ctx_phase >> 16, 16) / 2 ** 19
    assert abs(estimate - slope) < 0.002, f"{name}: tracks a slope of {estimate:.4f}"
    return session.finish(session.host_free + 500), session


def false_candidate_drm():
    """The host sets the DRM+ threshold just below the best power of a symbol without
    time references, so its search makes a candidate at a wrong offset. The next symbol's
    step sum rejects it and the context returns to acquisition having sent nothing. With
    the threshold of the specification it then acquires on its frame start."""
    session = Session("false_candidate_drm", 171, reg_phase_ps=15300)
    session.frame = [8, 16]
    setup(session, standards=(DRM,))
    c = CONTEXT[DRM]
    session.configure_context(c, DRM)
    session.enable()
    tx = session.transmitter(c, DRM, Channel(offset=-6, frequency=-0.2, slope=0.02, noise=60))
    tx.position = 3
    t = threshold_at(session, c, session.host_free + 200, True)
    context = session.block.contexts[c]

    symbol, t = session.burst_when_clear(c, t)
    search_reads(session, c, symbol)
    if context.state != 3 or context.offset == -6:
        raise ValueError(f"false_candidate_drm: no false candidate (state {context.state}, "
                         f"offset {context.offset})")
    t = max(t + SPACING, session.host_free + 200)
    symbol, t = session.burst_when_clear(c, t)
    if context.state != 0 or session.block.east or session.block.corrections:
        raise ValueError("false_candidate_drm: the candidate was not rejected")
    session.idle_until(context.update_window[1] + 200)
    session.expect(regs.ctx_state(c))

    session.write(regs.ctx_threshold(c), THRESHOLD[DRM])
    t = acquire_with_reads(session, c, max(t + SPACING, session.host_free + 200), 24)
    t, _ = round_robin(session, [c], t, 8, 1100)
    session.idle_until(t)
    final_reads(session, [c])
    assert context.offset == -6 and context.frame_known
    return session.finish(session.host_free + 500), session


def rule_copy_drm():
    """Two DRM+ contexts with one transmitter seed send the same frame-start cells, at the
    slope and offset where copy 1 of lane 4 holds the best power. With CTX_THRESHOLD at
    power >> 2 the first finds no peak, and one below it the second finds the peak, so a
    change of that power in either direction shows at the ports. A third context then
    makes a false candidate whose next symbol is walked in bank 1, because a search of
    the first context holds bank 0, and rejected there."""
    session = Session("rule_copy_drm", 172, reg_phase_ps=11700)
    session.frame = [8, 16]
    setup(session, standards=(DRM,))
    first, second, false = 6, 7, 8
    for c in (first, second, false):
        session.configure_context(c, DRM)
    session.enable()
    for c in (first, second):
        tx = session.transmitter(c, DRM, Channel(offset=4, frequency=0.12, slope=0.022, noise=60),
                                 seed=17200)
        tx.position = 0
    t = session.host_free + 200

    # the same cells on either side of the rule
    powers = []
    for c, found in ((first, False), (second, True)):
        t = threshold_at(session, c, t, found)
        symbol, t = session.burst_when_clear(c, t)
        search_reads(session, c, symbol)
        burst, context, offset, power, peak, end, copy = session.block.completed_searches[-1]
        powers.append(power)
        if context != c or offset != 4 or copy != 1 or peak != found:
            raise ValueError(f"rule_copy_drm: context {c} searched to offset {offset}, copy {copy}, "
                             f"peak {peak}")
        t = max(t + SPACING, session.host_free + 200)
    if powers[0] != powers[1]:
        raise ValueError("rule_copy_drm: the two searches differ in power")

    # a false candidate rejected in bank 1
    tx = session.transmitter(false, DRM, Channel(offset=-6, frequency=-0.2, slope=0.02, noise=60))
    tx.position = 3
    t = threshold_at(session, false, t, True)
    context = session.block.contexts[false]
    symbol, t = session.burst_when_clear(false, t)
    search_reads(session, false, symbol)
    if context.state != 3 or context.offset == -6:
        raise ValueError(f"rule_copy_drm: no false candidate (state {context.state}, "
                         f"offset {context.offset})")
    t = max(t + SPACING, session.host_free + 200)
    holder, t = session.burst_when_clear(first, t, keep=8)
    symbol, t = session.burst_when_clear(false, t + 1100)
    if symbol.bank != 1 or holder.bank != 0 or context.state != 0:
        raise ValueError(f"rule_copy_drm: the candidate's next symbol went to bank {symbol.bank} "
                         f"(state {context.state})")
    session.idle_until(context.update_window[1] + 200)
    session.expect(regs.ctx_state(false))
    final_reads(session, [first, second, false])
    if session.block.flags & regs.FLAG_LOST_PILOT:
        raise ValueError("rule_copy_drm: the rejection set FLAGS.lost_pilot")
    return session.finish(session.host_free + 500), session


CASES = {
    "slope_drm_plus": lambda: slope_case("slope_drm_plus", DRM, 0.04, -9, 161, 2300),
    "slope_drm_minus": lambda: slope_case("slope_drm_minus", DRM, -0.04, 13, 162, 19100),
    "slope_drm_between": lambda: slope_case("slope_drm_between", DRM, 0.0135, 4, 163, 8700),
    "slope_isdb_plus": lambda: slope_case("slope_isdb_plus", ISDB, 0.04, 6, 164, 25900),
    "slope_isdb_minus": lambda: slope_case("slope_isdb_minus", ISDB, -0.04, -11, 165, 4500),
    "slope_isdb_between": lambda: slope_case("slope_isdb_between", ISDB, -0.0135, 0, 166, 33500),
    "false_candidate_drm": false_candidate_drm,
}

# Cases without an acquisition of their own, which test_slope_vectors.py leaves out
RULE_CASES = {
    "rule_copy_drm": rule_copy_drm,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases", help="folder of the vector files")
    parser.add_argument("--only", nargs="*", help="cases to write, all by default")
    parser.add_argument("--log", action="store_true", help="print the model's event log")
    args = parser.parse_args()
    RUNS.update(CASES)
    RUNS.update(RULE_CASES)
    vec.GENERATOR = "python3 model/slope_cases.py"
    sys.argv = [sys.argv[0], "--cases", args.cases, "--only", *(args.only or [*CASES, *RULE_CASES])]
    if args.log:
        sys.argv.append("--log")
    saloum_model.main()


if __name__ == "__main__":
    main()
