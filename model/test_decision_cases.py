"""The cases of model/decision_cases.py hold the outcomes that they are written for, at 8 and
at 24 lanes, and the model gives a bank between a burst's end and its search decision, and a
burst that starts before a candidate's rejection, as the specification does."""

import dataclasses

import pytest

import decision_cases as cases
import registers as regs
import vectors as vec
from bank_cases import WRITE_PERFORMED
from block import END_TO_FAILED_ESTIMATE, END_TO_SEARCH_ARM, Ambiguous
from cases import eco_session
from standards import DRM, STANDARDS
from stimulus import Channel


@pytest.fixture(params=[8, 24])
def lanes(request, monkeypatch):
    monkeypatch.setattr(regs, "LANES", request.param)
    return request.param


def build(name, lanes):
    """The 8-lane case, or its copy written at 24 lanes."""
    if lanes == 8:
        return cases.CASES[name]()
    return cases.CASES_24_LANES[f"{name}_24"]()


def reads(vectors, address):
    return [op for op in vectors.host if op.code == vec.OP_READ and op.address == address]


def symbol_of(session, burst):
    return next(symbol for symbol in session.block.symbols if symbol.burst == burst)


PAD = 512 - STANDARDS[DRM].burst_cells


# Model: a bank between a burst's end and its decision

def test_later_of_two_undecided_bursts_is_not_searched_and_frees_its_bank():
    session = cases.decision_session("undecided", 11)
    t = cases.restart(session, (2, 6))
    first = session.burst(2, t, keep=2)
    second = session.burst(6, first.end, keep=2)
    assert session.block.search.symbol is first
    assert session.block.contexts[6].waiting and second.bank != first.bank
    assert session.block.choose_bank(second.end, 0) == second.bank


def abandon_before_or_after_arm(delay):
    """The foreground context 1 in acquisition, passed over, has its 2-cell burst at carrier
    500 taken delay cycles after its end by a tracked burst, because the other bank rotates
    below carrier 500. Returns the context and the LFSR before the burst."""
    session = cases.decision_session("abandon", 12)
    session.configure_context(1, DRM, threshold=cases.NO_PEAK)
    session.transmitter(1, DRM, Channel(offset=-3, noise=60))
    t = session.host_free + 200
    whole = session.burst(cases.TRACKED, t, pad=512 - STANDARDS[1].burst_cells)
    context = session.block.contexts[1]
    context.passed_over = True
    lfsr = session.block.lfsr
    held = session.burst(1, whole.end, first=cases.TAKE_CARRIER, cells=cases.random_cells(session, 2))
    assert session.block.search.symbol is held and held.bank == 1
    session.burst(cases.TRACKED, held.end + delay, first=cases.TAKE_CARRIER,
                  cells=cases.random_cells(session, cases.TAKE_CELLS))
    assert session.block.search is None and session.block.flags & regs.FLAG_SEARCH_ABANDONED
    assert context.waiting
    return session, context, lfsr


def test_abandon_before_the_arm_keeps_the_marks_of_rank():
    session, context, lfsr = abandon_before_or_after_arm(END_TO_SEARCH_ARM)
    assert context.last_searched == -1 and context.passed_over and session.block.lfsr == lfsr


def test_abandon_after_the_arm_counts_as_a_search():
    session, context, lfsr = abandon_before_or_after_arm(END_TO_SEARCH_ARM + 1)
    assert context.last_searched >= 0 and not context.passed_over and session.block.lfsr != lfsr


# Model: bursts that start before a candidate's rejection

def candidate_session():
    session = eco_session("candidate", 13, standards=(DRM,))
    session.configure_context(cases.CANDIDATE, DRM)
    session.enable()
    tx = session.transmitter(cases.CANDIDATE, DRM, Channel(offset=3, frequency=0.05, noise=60))
    tx.position = 0
    t = cases.to_candidate(session, "candidate", session.host_free + 200)
    return session, t


def cut_in_list_write(performed=True):
    """A candidate's next burst of 100 cells, cut 60 cycles after the operation of a write of
    its list."""
    session, t = candidate_session()
    phase = (session.block.contexts[cases.CANDIDATE].position + 1) % session.frame[DRM] % 4
    address = regs.pilot_entry(DRM, phase, 5)
    operation = session.host_free + 200
    window = (operation + WRITE_PERFORMED[0], operation + WRITE_PERFORMED[1]) if performed else None
    session.write(address, session.block.pilot_list[address - regs.PILOT_LIST], at=operation,
                  performed=window)
    cut = session.burst(cases.CANDIDATE, operation + 60, keep=100)
    return session, cut


@pytest.mark.parametrize("gap", [0, 1, END_TO_FAILED_ESTIMATE - 1])
def test_start_before_the_failed_estimate_opens_a_burst_of_the_candidate(gap):
    session, cut = cut_in_list_write()
    release = cut.end + 1 + END_TO_FAILED_ESTIMATE
    assert cut.held == (release, release) and session.block.bank_symbol[cut.bank] is cut
    session.block.flags = 0
    following = session.burst(cases.CANDIDATE, cut.end + gap, pad=PAD)
    assert following.of_candidate and not following.tracked and following.rotation is None
    assert following.bank != cut.bank and session.block.search is None
    assert not session.block.flags & regs.FLAG_LOST_PILOT
    assert session.block.contexts[cases.CANDIDATE].waiting and not session.block.east


def test_burst_of_the_candidate_dropped_after_the_rejection_leaves_its_context_waiting():
    session, cut = cut_in_list_write()
    block = session.block
    block.bank_symbol[1 - cut.bank] = dataclasses.replace(cut, bank=1 - cut.bank, held=(10 ** 9, 10 ** 9))
    assert session.burst(cases.CANDIDATE, cut.end + 2, pad=PAD) is None
    assert block.flags & regs.FLAG_OVERRUN and block.contexts[cases.CANDIDATE].waiting


def test_start_at_the_failed_estimate_is_one_of_a_context_in_acquisition():
    session, cut = cut_in_list_write()
    with pytest.raises(Ambiguous, match="frees it"):
        session.block.choose_bank(cut.end + END_TO_FAILED_ESTIMATE, 0)
    following = session.burst(cases.CANDIDATE, cut.end + END_TO_FAILED_ESTIMATE, pad=PAD, named_bank=0)
    assert not following.of_candidate and session.block.search.symbol is following


def test_start_behind_a_write_that_may_miss_the_burst_is_open():
    session, cut = cut_in_list_write(performed=False)
    assert cut.held is None
    with pytest.raises(Ambiguous, match="pilot list was written"):
        session.burst(cases.CANDIDATE, cut.end + 3, pad=PAD)


def step_sum_rejected(gap):
    """A candidate's next burst of random cells that ends right after its last pilot, and a
    512-cell burst gap cycles after its end."""
    session, t = candidate_session()
    keep = cases.to_last_pilot(session, cases.CANDIDATE, DRM)
    rejecting = session.burst(cases.CANDIDATE, t, cells=cases.random_cells(session, keep))
    assert session.block.contexts[cases.CANDIDATE].state == 0
    return session, rejecting, session.burst(cases.CANDIDATE, rejecting.end + gap, pad=PAD)


def test_start_before_the_estimate_opens_a_burst_of_the_candidate():
    session, rejecting, following = step_sum_rejected(7)
    assert following.of_candidate and following.bank != rejecting.bank
    assert session.block.search is None and not session.block.east


def test_start_near_the_estimate_is_ambiguous():
    with pytest.raises(Ambiguous, match="rejection of the candidate"):
        step_sum_rejected(8)


def test_start_after_the_estimate_is_searched():
    session, rejecting, following = step_sum_rejected(42)
    assert not following.of_candidate and session.block.search.symbol is following


def run_rejected(gap):
    """A run of 5 cells rejects the candidate, and a 512-cell burst starts gap idle cycles
    after it."""
    session, t = candidate_session()
    session.burst(cases.CANDIDATE, t, fault=vec.FAULT_NO_START, keep=5)
    return session, session.burst(cases.CANDIDATE, t + 5 + gap, pad=PAD)


def test_start_before_the_run_counts_opens_a_burst_of_the_candidate():
    session, following = run_rejected(1)
    assert following.of_candidate and session.block.search is None


def test_start_in_the_cycle_of_the_run_count_is_ambiguous():
    with pytest.raises(Ambiguous, match="rejection of the candidate"):
        run_rejected(2)


def test_start_after_the_run_counts_is_searched():
    session, following = run_rejected(3)
    assert not following.of_candidate and session.block.search.symbol is following


# Cases

def test_later_burst_frees_bank(lanes):
    vectors, session = build("later_burst_frees_bank", lanes)
    block = session.block
    assert not block.abandoned_searches
    trials = []
    for entry in block.completed_searches:
        first = symbol_of(session, entry[0])
        if first.context not in cases.SEEKERS_A:
            continue
        second, tracked = symbol_of(session, first.burst + 1), symbol_of(session, first.burst + 2)
        assert second.context in cases.SEEKERS_B and tracked.context == cases.TRACKED
        assert second.bank == tracked.bank != first.bank and tracked.burst in {s.burst for s in vectors.east}
        assert tracked.start <= first.end + cases.A_DECISION - 1
        trials.append((second.start - first.end, tracked.start - first.start))
    assert trials == list(cases.LATER_TRIALS)
    flags = [op.data for op in reads(vectors, regs.FLAGS)]
    assert flags == [0] * (len(trials) + 1)
    names = [(op.data >> 24) & 0xF for op in reads(vectors, regs.SEARCH_LAST)]
    assert names == [cases.SEEKERS_A[n % 4] for n in range(len(trials))]


def test_takes_bank_before_arm(lanes):
    vectors, session = build("takes_bank_before_arm", lanes)
    block = session.block
    starts = []
    for burst, context, t in block.abandoned_searches:
        held = symbol_of(session, burst)
        taking = symbol_of(session, burst + 1)
        assert held.first_carrier == taking.first_carrier == cases.TAKE_CARRIER and held.bank == taking.bank == 1
        assert taking.context == cases.TRACKED and taking.last_pilot_index is None
        starts.append(taking.start - held.end)
    assert starts == list(cases.TAKE_STARTS)
    flags = [op.data for op in reads(vectors, regs.FLAGS)]
    assert flags[:-1] == [regs.FLAG_SEARCH_ABANDONED | regs.FLAG_LOST_PILOT] * len(starts) and flags[-1] == 0
    assert all(op.data == 0 and op.mask == 0x1 for op in reads(vectors, regs.SEARCH))
    assert [entry[1] for entry in block.completed_searches][-1] == cases.FOREGROUND
    assert not block.contexts[cases.FOREGROUND].waiting


def test_candidate_next_in_list_write(lanes):
    vectors, session = build("candidate_next_in_list_write", lanes)
    assert not vectors.east and not vectors.corrections
    writes = [op for op in vectors.host if op.code == vec.OP_WRITE and regs.PILOT_LIST <= op.address < 0x600]
    writes = writes[-len(cases.LIST_TRIALS):]
    cuts = [s for s in session.block.symbols if s.held is not None and not s.of_candidate]
    assert len(cuts) == len(writes) == len(cases.LIST_TRIALS)
    searched = {entry[0] for entry in session.block.completed_searches}
    for cut, write, (gap, short, lead, entry) in zip(cuts, writes, cases.LIST_TRIALS):
        following = symbol_of(session, cut.burst + 1)
        assert write.address & 0x3F == entry and (write.address >> 6) & 3 == cut.position % 4
        assert 10 <= cut.start + 1 - (write.cycle + WRITE_PERFORMED[1])
        assert cut.start + 1 - (write.cycle + WRITE_PERFORMED[0]) <= 50
        assert cut.received == short and cut.last_pilot_index is None
        assert following.start - cut.end == gap and following.received == 512
        assert following.of_candidate == (gap < END_TO_FAILED_ESTIMATE)
        assert (following.burst in searched) == (gap == END_TO_FAILED_ESTIMATE)
        if following.of_candidate:
            assert following.bank != cut.bank


def test_candidate_next_before_rejection(lanes):
    vectors, session = build("candidate_next_before_rejection", lanes)
    assert not vectors.east and not vectors.corrections
    followers = [s for s in session.block.symbols if s.of_candidate]
    assert len(followers) == len(cases.REJECTION_TRIALS)
    searched = {entry[0] for entry in session.block.completed_searches}
    for following, (kind, value) in zip(followers, cases.REJECTION_TRIALS):
        assert following.burst not in searched and following.received == 512
        burst = vectors.bursts[following.burst - 1]
        gap = following.start - burst.cycle - len(burst.cells)
        if kind == "step":
            rejecting = symbol_of(session, following.burst - 1)
            assert rejecting.last_pilot_index == rejecting.received - 1 and gap == value
        else:
            assert burst.fault == vec.FAULT_NO_START and len(burst.cells) == value and gap == 1


def test_confirming_burst_decides(lanes):
    vectors, session = build("confirming_burst_decides", lanes)
    east = {symbol.burst for symbol in vectors.east}
    flags = [op.data for op in reads(vectors, regs.FLAGS)]
    states = [op.data for op in reads(vectors, regs.ctx_state(cases.CANDIDATE))]
    confirming = [s for s in session.block.symbols if s.context == cases.CANDIDATE and s.tracked
                  and s.last_pilot_index == s.received - 1]
    assert len(confirming) == len(cases.CONFIRM_TRIALS)
    after_confirming = [state for state in states if state & 3 == 1]
    assert len(after_confirming) == len(cases.CONFIRM_TRIALS) and all(state & 4 for state in after_confirming)
    for symbol, flag, (kind, after) in zip(confirming, flags, cases.CONFIRM_TRIALS):
        assert symbol.burst in east
        burst = vectors.bursts[symbol.burst + 1]
        assert burst.first == cases.TAKE_CARRIER and burst.cycle - symbol.end == after
        if kind == "run":
            assert burst.fault == vec.FAULT_NO_START and flag == (cases.CANDIDATE << 8) | 0x22
        else:
            assert burst.fault == vec.FAULT_NONE and flag & 0x3F == regs.FLAG_OVERRUN


def test_24_lane_cases_refuse_8_lanes():
    for name, build_24 in cases.CASES_24_LANES.items():
        with pytest.raises(ValueError, match="24 lanes"):
            build_24()
