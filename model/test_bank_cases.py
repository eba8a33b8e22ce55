"""The cases of model/bank_cases.py hold the outcomes that they are written for, at 8 lanes
and in their 24-lane copies."""

import pytest

import bank_cases
import registers as regs
import vectors as vec
from timing_cases import ARM_TO_RESULT_BY_LANES, LAST_CELL_TO_ARM


@pytest.fixture(params=[8, 24])
def lanes(request, monkeypatch):
    monkeypatch.setattr(regs, "LANES", request.param)
    return request.param


def build(name, lanes):
    """The 8-lane case, or its copy written at 24 lanes."""
    if lanes == 8:
        return bank_cases.CASES[name]()
    return bank_cases.CASES_24_LANES[f"{name}_24"]()


def test_bank_cases_lose_no_search(lanes):
    for name in ("cut_burst_frees_bank", "lost_pilot_frees_bank", "rotating_bank_at_gap",
                 "one_carrier_rotation"):
        vectors, session = build(name, lanes)
        assert not session.block.abandoned_searches, vectors.name
        assert not any(op.code == vec.OP_READ and op.address == regs.FLAGS
                       and op.data & (regs.FLAG_OVERRUN | regs.FLAG_SEARCH_ABANDONED)
                       for op in vectors.host), vectors.name


def test_search_in_bank_1_is_abandoned_for_each_gap():
    vectors, session = bank_cases.abandon_in_bank_1()
    block = session.block
    abandoned = [entry[0] for entry in block.abandoned_searches]
    assert len(abandoned) == len(bank_cases.ABANDON_GAPS)
    assert all(block.symbols[[s.burst for s in block.symbols].index(b)].bank == 1 for b in abandoned)
    flags = [op.data for op in vectors.host if op.code == vec.OP_READ and op.address == regs.FLAGS]
    assert flags[:len(abandoned)] == [regs.FLAG_SEARCH_ABANDONED] * len(abandoned)
    completed = {entry[0] for entry in block.completed_searches}
    assert all(b + 2 in completed for b in abandoned)


def test_lowered_frame_waits_through_the_abandon():
    vectors, session = bank_cases.frame_lowered_in_abandon()
    block = session.block
    timed = [op for op in vectors.host if op.code == vec.OP_WRITE_TIMED]
    assert [(op.address, op.data, op.argument) for op in timed] == [(regs.std_frame(1), 2, 54)]
    abandoned = [entry for entry in block.abandoned_searches if entry[1] == 9]
    assert len(abandoned) == 1
    write = timed[0].cycle
    assert write + bank_cases.WRITE_PERFORMED[1] < abandoned[0][2] < write + bank_cases.WRITE_PERFORMED[0] + 54
    starts = [b.cycle for b in vectors.bursts if b.context == 9 and b.first == bank_cases.START_CARRIER]
    assert starts[0] < write + bank_cases.WRITE_PERFORMED[0] + 54
    assert starts[-1] >= abandoned[0][2] + bank_cases.START_SPAN - bank_cases.START_SPACING - 1
    assert all(later - earlier <= 8 for earlier, later in zip(starts, starts[1:]))
    assert not any(entry[1] == 9 and entry[0] > abandoned[0][0] for entry in block.completed_searches)


def test_one_carrier_symbols_go_east(lanes):
    vectors, session = build("one_carrier_rotation", lanes)
    single = [symbol.first for symbol in vectors.east if len(symbol.cells) == 1]
    assert single == [k for k in bank_cases.ONE_CARRIERS for _ in range(2)]


def test_failed_candidate_sends_nothing_and_is_searched_again(lanes):
    vectors, session = build("candidate_failed_next", lanes)
    assert not vectors.east and not vectors.corrections
    long_bursts = [b for b, burst in enumerate(vectors.bursts) if len(burst.cells) == 512]
    searched = {entry[0] for entry in session.block.completed_searches}
    assert len(long_bursts) == len(bank_cases.FAILED_GAPS)
    assert all(b in searched for b in long_bursts)


def test_start_in_result_cycle_is_tracked_at_the_new_offset(lanes):
    vectors, session = build("start_at_result_cycle", lanes)
    found = [entry for entry in session.block.completed_searches if entry[4]]
    burst = found[-1][0]
    assert found[-1][2] == 18
    searched = vectors.bursts[burst]
    result = searched.cycle + len(searched.cells) - 1 + LAST_CELL_TO_ARM + 1 + ARM_TO_RESULT_BY_LANES[lanes]
    assert vectors.bursts[burst + 1].cycle + 1 == result
    assert any(symbol.burst == burst + 1 for symbol in vectors.east)


def test_reads_near_core_reset_expect_info(lanes):
    vectors, session = build("read_near_core_reset", lanes)
    reads = [op for op in vectors.host if op.code == vec.OP_READ_NEAR_CORE_RESET]
    assert len(reads) == len(bank_cases.READ_FALLS_NS)
    assert all(op.data == lanes | (-(-64 // lanes) << 8) for op in reads)


def test_24_lane_cases_refuse_8_lanes():
    for name, build_24 in bank_cases.CASES_24_LANES.items():
        with pytest.raises(ValueError, match="24 lanes"):
            build_24()
