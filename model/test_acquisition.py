"""Rows of the acquisition table (specification, Search and acquisition time)."""

import pytest

import block
from cases import acquire_all, setup
from session import Session
from standards import DRM
from stimulus import Channel

# The table's bound: a search armed 10 cycles after its burst's last cell, 540 cycles a pass
EXACT_TIMING = {"SEARCH_PASS": (540, 540), "FILL_TO_SEARCH": (10, 10), "SEARCH_START_LATEST": 0}
SEEKER = 9
NO_PEAK = 0xFFFFFFFF

# spacing: (searched bursts in the first 16, searched in the steady period, its length)
ALL_IN_ACQUISITION = {1024: (1, 16, 96), 2200: (1, 16, 48), 4330: (16, 16, 16), 8000: (16, 16, 16)}

# spacing: bursts until every context has been searched once
ALL_SEARCHED_BY = {1024: 163, 2200: 47, 4330: 16, 8000: 16}


def table_session(all_in_acquisition):
    """16 DRM+ contexts. Either all of them stay in acquisition, with thresholds that no peak
    reaches, or all but one have acquired first."""
    session = Session("table", 5)
    session.frame = [40, 16]
    setup(session, standards=(DRM,))
    for c in range(16):
        high = all_in_acquisition or c == SEEKER
        session.configure_context(c, DRM, threshold=NO_PEAK if high else None)
    session.enable()
    for c in range(16):
        session.transmitter(c, DRM, Channel(offset=c % 7 - 3, noise=60)).position = 5 * c % 40
    t = session.host_free + 200
    if not all_in_acquisition:
        t = acquire_all(session, {c: None for c in range(16) if c != SEEKER}, t, rounds=60)
    return session, t


def searched_in_turn(session, t, spacing, count):
    """Bursts of contexts 0 to 15 in turn; returns (context, searched) for each."""
    outcome = []
    for n in range(count):
        symbol = session.burst(n % 16, t)
        search = session.block.search
        outcome.append((n % 16, search is not None and search.symbol is symbol))
        t += spacing
    return outcome


@pytest.fixture(scope="module")
def exact_timing():
    with pytest.MonkeyPatch.context() as patch:
        for name, value in EXACT_TIMING.items():
            patch.setattr(block, name, value)
        yield


@pytest.fixture(scope="module")
def one_seeking(exact_timing):
    return table_session(False)


def steady_share(outcome, period):
    """Searched bursts in the last two periods, which must repeat."""
    last = [searched for _, searched in outcome[-period:]]
    before = [searched for _, searched in outcome[-2 * period:-period]]
    assert last == before, "the outcome does not repeat with the period"
    return sum(last)


@pytest.mark.parametrize("spacing", [1024, 2200, 4330, 8000])
def test_one_context_in_acquisition_is_searched_at_every_burst(one_seeking, spacing):
    session, t = one_seeking
    saved = session.snapshot()
    try:
        outcome = searched_in_turn(session, t, spacing, 16 * 8)
    finally:
        session.restore(saved)
    seeker = [searched for c, searched in outcome if c == SEEKER]
    assert seeker == [True] * 8


@pytest.mark.parametrize("spacing", sorted(ALL_IN_ACQUISITION))
def test_sixteen_contexts_in_acquisition(exact_timing, spacing):
    first, steady, period = ALL_IN_ACQUISITION[spacing]
    session, t = table_session(True)
    outcome = searched_in_turn(session, t, spacing, 16 + 2 * 96 + 2 * period)
    assert sum(searched for _, searched in outcome[:16]) == first
    assert steady_share(outcome, period) == steady
    assert {c for c, searched in outcome if searched} == set(range(16))
    assert all_searched_by(outcome) == ALL_SEARCHED_BY[spacing]


def all_searched_by(outcome):
    seen = set()
    for n, (c, searched) in enumerate(outcome):
        if searched:
            seen.add(c)
        if len(seen) == 16:
            return n + 1
    return None


def test_table_check_fails_on_a_wrong_share():
    outcome = [(n % 16, n % 6 == 0) for n in range(192)]
    assert steady_share(outcome, 96) == 16
    with pytest.raises(AssertionError):
        steady_share([(n % 16, n % 7 == 0) for n in range(192)], 96)


# Review row 21: a peak at every search (frame of 1), bursts 1,024 cycles apart
ROW_21 = (96, 112)


def row_21_session():
    session = Session("row21", 5)
    session.frame = [1, 16]
    setup(session, standards=(DRM,))
    for c in range(16):
        session.configure_context(c, DRM)
    session.enable()
    for c in range(16):
        session.transmitter(c, DRM, Channel(offset=c % 7 - 3, noise=60)).position = 0
    return session, session.host_free + 200


def test_sixteen_contexts_acquire_by_row_21_figures(exact_timing):
    session, t = row_21_session()
    searched = set()
    all_searched = None
    for n in range(1200):
        symbol = session.burst(n % 16, t)
        if session.block.search is not None and session.block.search.symbol is symbol:
            searched.add(n % 16)
        if all_searched is None and len(searched) == 16:
            all_searched = n + 1
        if all(session.block.contexts[k].state in (1, 2) for k in range(16)):
            assert (all_searched, n + 1) == ROW_21
            return
        t += 1024
    pytest.fail("not every context acquired in 1,200 bursts")
