"""The slope cases' vectors hold what the specification states of their acquisition."""

import pytest

import registers as regs
import slope_cases
import vectors as vec
from standards import DRM

OFFSET_FIELD = 0x7F00


def outcome_misses(session, c):
    """Reads of CTX_STATE after the acquisition expect the true offset, a DRM+ context
    acquires on its frame-start symbol, and nothing of the context goes east or west
    before the symbol after the searched one, which for DRM+ is the confirming symbol and
    leaves only once its step sum holds."""
    tx = session.transmitters[c]
    block = session.block
    misses = []

    found = [entry for entry in block.completed_searches
             if entry[1] == c and entry[4] and entry[2] == tx.channel.offset]
    if not found:
        return [f"context {c} finds no peak at offset {tx.channel.offset}"]
    searched = found[0][0]
    acquired_at = session.vectors.bursts[searched].cycle
    reads = [op for op in session.vectors.host
             if op.code == vec.OP_READ and op.address == regs.ctx_state(c) and op.cycle > acquired_at]
    if not any(op.mask & OFFSET_FIELD == OFFSET_FIELD for op in reads):
        misses.append("no read of CTX_STATE checks the offset after the acquisition")
    for op in reads:
        if op.mask & OFFSET_FIELD == OFFSET_FIELD and (op.data >> 8) & 0x7F != tx.channel.offset & 0x7F:
            misses.append(f"CTX_STATE read at {op.cycle} expects offset field {(op.data >> 8) & 0x7F:#x}")

    # every burst of the context carries the transmitter's next symbol
    bursts = [b for b, burst in enumerate(session.vectors.bursts) if burst.context == c]
    position = {b: (tx.position - len(bursts) + n) % tx.frame for n, b in enumerate(bursts)}

    east = [entry["burst"] for entry in block.east if session.vectors.bursts[entry["burst"]].context == c]
    west = [entry["burst"] for entry in block.corrections if entry["context"] == c]
    first_tracked = searched + 1
    if tx.standard.index == DRM:
        if position[searched] != 0:
            misses.append(f"the DRM+ peak is on frame position {position[searched]}")
        marks = {e.burst: e.frame for e in session.vectors.east if e.context == c}
        if not any(marks.values()) or any(marks[b] != (position[b] == 0) for b in marks):
            misses.append("the east frame marks are not exactly the symbols at frame position 0")
    if not east or min(east) < first_tracked:
        misses.append(f"east symbols of context {c} start at burst {min(east, default=None)}")
    if not west or min(west) < first_tracked:
        misses.append(f"correction words of context {c} start at burst {min(west, default=None)}")
    return misses


@pytest.fixture(scope="module", params=sorted(slope_cases.CASES))
def case(request):
    vectors, session = slope_cases.CASES[request.param]()
    return request.param, session


def test_vectors_hold_the_acquisition(case):
    name, session = case
    assert outcome_misses(session, next(iter(session.transmitters))) == []


def test_outcome_check_fails_on_a_wrong_offset(case):
    name, session = case
    c = next(iter(session.transmitters))
    channel = session.transmitters[c].channel
    channel.offset += 1
    try:
        assert outcome_misses(session, c) != []
    finally:
        channel.offset -= 1


def test_outcome_check_fails_on_a_frame_slip(case):
    name, session = case
    c = next(iter(session.transmitters))
    tx = session.transmitters[c]
    if tx.standard.index != DRM:
        pytest.skip("an ISDB-Tsb search does not set the frame")
    tx.position += 1
    try:
        assert outcome_misses(session, c) != []
    finally:
        tx.position -= 1


def test_outcome_check_fails_on_an_early_east_symbol(case):
    name, session = case
    c = next(iter(session.transmitters))
    searched = min(entry[0] for entry in session.block.completed_searches if entry[1] == c and entry[4])
    session.block.east.insert(0, {"burst": searched})
    try:
        assert outcome_misses(session, c) != []
    finally:
        session.block.east.pop(0)
