"""The cases of model/bank_reuse_cases.py hold the outcomes that they are written for, at 8 and
at 24 lanes, and the model decides the estimates and banks that they need."""

import pytest

import bank_reuse_cases as cases
import registers as regs
import vectors as vec
from block import LIST_REREAD, Ambiguous
from cases import eco_session
from session import HOST_OP, LIST_READ
from standards import ISDB, STANDARDS


@pytest.fixture(params=[8, 24])
def lanes(request, monkeypatch):
    monkeypatch.setattr(regs, "LANES", request.param)
    return request.param


def build(name, lanes):
    """The 8-lane case, or its copy written at 24 lanes."""
    if lanes == 8:
        return cases.CASES[name]()
    return cases.CASES_24_LANES[f"{name}_24"]()


def core_resets(vectors):
    return [(cycle, length) for cycle, which, length in vectors.resets[1:] if which == vec.RESET_CORE]


def list_writes(vectors, after):
    return [op for op in vectors.host if op.code == vec.OP_WRITE and op.cycle > after
            and regs.PILOT_LIST <= op.address < regs.PILOT_LIST + 512]


def reads(vectors, address):
    return [op for op in vectors.host if op.code == vec.OP_READ and op.address == address]


def gap_before(vectors, index):
    before = vectors.bursts[index - 1]
    return vectors.bursts[index].cycle - before.cycle - len(before.cells)


def symbol_of(session, burst):
    return next(symbol for symbol in session.block.symbols if symbol.burst == burst)


# Model

def tracked_context():
    """ISDB-Tsb context 5 acquired and tracking at offset +3."""
    session = eco_session("tracked", 7)
    session.configure_context(5, ISDB)
    session.enable()
    cases.isdb_transmitter(session, 5, 3, 3)
    t = cases.acquire_all(session, {5: None}, session.host_free + 200, rounds=16)
    return session, t


def test_burst_above_its_first_pilots_fails_without_its_last():
    session, t = tracked_context()
    symbol = session.burst(5, t, first=cases.NEXT_CARRIER, keep=cases.NEXT_CELLS)
    assert symbol.tracked and symbol.last_pilot_index is None
    assert session.block.flags & regs.FLAG_LOST_PILOT
    assert session.block.bank_symbol[symbol.bank] is None


def test_burst_above_its_first_pilots_with_its_last_is_ambiguous():
    session, t = tracked_context()
    with pytest.raises(Ambiguous, match="misses pilot 0"):
        session.burst(5, t, first=cases.NEXT_CARRIER)


def rotating_in_bank_0(session, t):
    """A symbol of context 5 that ends five cycles after its last pilot in bank 0, and the
    cycle of its end."""
    keep = cases.to_last_pilot(session, 5, ISDB) + 4
    rotating = session.burst(5, t, keep=keep)
    assert rotating.bank == 0
    return rotating, t + keep


def test_named_bank_is_taken_where_the_other_is_surely_free():
    session, t = tracked_context()
    rotating, end = rotating_in_bank_0(session, t)
    with pytest.raises(Ambiguous, match="rotation of burst"):
        session.block.choose_bank(end + 20, 0)
    pad = 512 - STANDARDS[ISDB].burst_cells
    following = session.burst(5, end + 20, pad=pad, named_bank=0)
    assert following.bank == 0 and following.estimated
    with pytest.raises(Ambiguous, match="named by the case"):
        session.block.choose_bank(end + 600, 0)
    assert session.block.choose_bank(following.rotation[1] + following.rotation_cells, 0) == 0


def test_named_bank_needs_a_tracked_burst_of_512_cells():
    session, t = tracked_context()
    rotating, end = rotating_in_bank_0(session, t)
    with pytest.raises(ValueError, match="512 cells"):
        session.burst(5, end + 20, named_bank=0)


def cut_after_list_write(delay):
    """A burst of context 5 cut before its last pilot delay cycles after a write of entry 0
    of its list, then a start three cycles after the cut burst's end."""
    session, t = tracked_context()
    session.idle_until(t)
    context = session.block.contexts[5]
    q = (context.position + 1) % session.frame[ISDB] % 4
    address = regs.pilot_entry(ISDB, q, 0)
    window = session.write(address, session.block.pilot_list[address - regs.PILOT_LIST])
    cut = session.burst(5, window[1] + delay, keep=100)
    assert cut.last_pilot_index is None
    return session.burst(5, cut.end + 3)


def test_start_behind_a_cut_burst_of_a_list_just_written_is_open():
    with pytest.raises(Ambiguous, match="pilot list was written"):
        cut_after_list_write(10)


def test_start_behind_a_cut_burst_after_the_list_is_read_again():
    assert cut_after_list_write(LIST_REREAD + 10) is not None


def check_reloads(vectors):
    """After each core reset the host writes registers only, from the cycle in which the
    port serves again, CONTROL last, and the next burst comes RELOAD_MARGIN cycles after
    that write."""
    for cycle, length in core_resets(vectors):
        burst = next(b for b in vectors.bursts if b.cycle > cycle)
        reload = [op for op in vectors.host if cycle < op.cycle < burst.cycle]
        assert reload[0].cycle >= cycle + length + LIST_READ
        assert reload and all(op.code == vec.OP_WRITE and op.address < regs.PILOT_LIST for op in reload)
        assert reload[-1].address == regs.CONTROL and reload[-1].data & 1
        assert burst.cycle - reload[-1].cycle - HOST_OP >= cases.RELOAD_MARGIN


# Cases

def test_candidate_after_core_reset_sends_nothing_and_is_searched(lanes):
    vectors, session = build("candidate_failed_after_core_reset", lanes)
    resets = core_resets(vectors)
    assert [length for cycle, length in resets] == list(cases.RESET_LENGTHS)
    assert not list_writes(vectors, resets[0][0])
    check_reloads(vectors)
    assert not vectors.east and not vectors.corrections
    long_bursts = [b for b, burst in enumerate(vectors.bursts) if len(burst.cells) == 512]
    assert [gap_before(vectors, b) for b in long_bursts] == list(cases.RESET_GAPS)
    assert [len(vectors.bursts[b - 1].cells) for b in long_bursts] == list(cases.RESET_CELLS)
    searched = {entry[0] for entry in session.block.completed_searches}
    assert all(b in searched for b in long_bursts)


def test_lost_pilot_after_core_reset_frees_the_bank(lanes):
    vectors, session = build("lost_pilot_after_core_reset", lanes)
    resets = core_resets(vectors)
    assert resets == [(resets[0][0], 6)]
    check_reloads(vectors)
    rewrites = list_writes(vectors, resets[0][0])
    assert [op.address for op in rewrites] == [regs.pilot_entry(ISDB, q, 0) for q in range(4)]
    assert all(not op.data & 0x200 for op in rewrites)
    assert not session.block.abandoned_searches
    flags = [op.data for op in reads(vectors, regs.FLAGS)]
    assert flags[:-1] and all(value == regs.FLAG_LOST_PILOT for value in flags[:-1]) and flags[-1] == 0
    cut = [s for s in session.block.symbols if s.context == 5 and s.tracked and s.last_pilot_index is None]
    trials = list(cases.RESET_CUTS) + list(cases.REWRITE_CUTS)
    assert [(s.received, gap_before(vectors, s.burst + 1)) for s in cut] == trials
    assert all(s.bank == 1 and symbol_of(session, s.burst + 1).bank == 1 for s in cut)
    assert sum(1 for s in cut if s.start > rewrites[-1].cycle) == len(cases.REWRITE_CUTS)


def test_waiting_context_refuses_the_burst_that_took_its_bank(lanes):
    vectors, session = build("waiting_after_bank_taken", lanes)
    searched = [entry[1] for entry in session.block.completed_searches]
    expected = []
    for n, gap in enumerate(cases.RANK_GAPS):
        a, b, c = n % 2, 2 + n, 10 + n
        expected += [b, a]
        refused = next(s for s in reversed(session.block.symbols) if s.context == b)
        waiting = next(s for s in reversed(session.block.symbols) if s.context == c)
        assert refused.start - waiting.end == gap and refused.bank == waiting.bank
    assert searched == expected
    idle = [op for op in reads(vectors, regs.SEARCH) if op.mask == 0x1 and op.data == 0]
    assert len(idle) == len(cases.RANK_GAPS)


def test_start_at_decision_is_searched(lanes):
    vectors, session = build("passed_over_at_decision_start", lanes)
    short = [b for b, burst in enumerate(vectors.bursts) if len(burst.cells) == 2]
    assert len(short) == len(cases.DECISION_PAIRS)
    searched = {entry[0] for entry in session.block.completed_searches}
    for b in short:
        assert b not in searched and b + 1 in searched
        assert gap_before(vectors, b + 1) == 8
        assert symbol_of(session, b).bank == symbol_of(session, b + 1).bank
    busy = [op.data for op in reads(vectors, regs.SEARCH) if op.data & 1]
    assert busy == [1 | (x << 4) for w, x in cases.DECISION_PAIRS]


def test_failed_count_zero_leaves_its_bank_to_the_next_burst(lanes):
    vectors, session = build("failed_count_zero_frees_bank", lanes)
    flags = [op.data for op in reads(vectors, regs.FLAGS)]
    assert flags[:len(cases.COUNT_ZERO_TRIALS)] == [regs.FLAG_LOST_PILOT] * len(cases.COUNT_ZERO_TRIALS)
    following = [s for s in session.block.symbols if s.first_carrier == cases.NEXT_CARRIER]
    assert len(following) == len(cases.COUNT_ZERO_TRIALS)
    for symbol, (after, first, cells, gap) in zip(following, cases.COUNT_ZERO_TRIALS):
        zero = symbol_of(session, symbol.burst - 1)
        last = symbol_of(session, symbol.burst - 2)
        assert zero.position == 0 and zero.first_carrier == first and zero.received == cells
        assert zero.last_pilot_index is None and last.last_pilot_index == last.received - after
        assert symbol.bank == zero.bank != last.bank and symbol.start - zero.end == gap
    research = [s for s in session.block.symbols if s.research]
    assert len(research) == 1 and research[0].position == 0
    assert session.block.contexts[5].state == 2


def test_start_behind_failed_slot_is_tracked(lanes):
    vectors, session = build("start_behind_failed_slot", lanes)
    ones = [s for s in session.block.symbols if s.context == 9 and s.received == 1]
    assert len(ones) == len(cases.SLOT_TRIALS)
    east = {symbol.burst for symbol in vectors.east}
    for one, (after, delay) in zip(ones, cases.SLOT_TRIALS):
        cut = symbol_of(session, one.burst - 1)
        following = symbol_of(session, one.burst + 1)
        assert one.bank == 1 and one.first_carrier == cases.ONE_CELL_CARRIER
        assert cut.context == 5 and cut.bank == 0 and cut.received - cut.last_pilot_index == after
        assert following.start - one.start == cases.NEXT_START and following.burst in east
    delays = [op.data >> 4 for op in vectors.host if op.code == vec.OP_WRITE and op.address == regs.CONTROL]
    assert delays == sorted({delay for after, delay in cases.SLOT_TRIALS})


def test_24_lane_cases_refuse_8_lanes():
    for name, build_24 in cases.CASES_24_LANES.items():
        with pytest.raises(ValueError, match="24 lanes"):
            build_24()

