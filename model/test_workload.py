"""Workload stretches against the search rules of the specification."""

import pytest

import cases
from block import Block
from standards import ISDB

MIN_SPACING = 1024
AVERAGE_SPACING = (3000, 8000)
PASSES = 8
PASS_CYCLES = (512, 540)
LAST_CELL_TO_RUN = 10
FOREGROUND = (0, 1)


def record_workload():
    """The workload's vectors and searches, with the contexts in acquisition that are waiting
    and their last searched cycle as things stand when each burst's last cell is written, and
    whether the burst's own context is passed over. A burst that cannot be searched at all (its
    context tracks or is a candidate) is left out."""
    waiting = {}
    refused = set()
    written = Block.written

    def recording(block, symbol):
        block.advance(symbol.end)
        c = symbol.context
        ruled_out = symbol.standard == ISDB and block.contexts[c].ruled_out >> (symbol.position % 4) & 1
        if symbol.candidate and not symbol.research and block.requesting(c) and not ruled_out:
            rivals = {other: block.contexts[other].last_searched for other in range(16)
                      if other != c and block.requesting(other) and block.contexts[other].waiting}
            waiting[symbol.burst] = {"passed_over": block.contexts[c].passed_over,
                                     "rivals": rivals, "own": block.contexts[c].last_searched}
        written(block, symbol)
        if block.log and block.log[-1] == f"burst {symbol.burst} refused for rank":
            refused.add(symbol.burst)

    Block.written = recording
    try:
        vectors, session = cases.workload()
    finally:
        Block.written = written
    return vectors, session.block, waiting, refused


def ranks_first(c, entry):
    """Whether the burst may be searched: its context is passed over, or no waiting context
    ranks above it (foreground first, then the least recently searched, never-searched ones
    by number). None where the LFSR of a diversity pair decides."""
    if entry["passed_over"]:
        return True
    rivals = entry["rivals"]
    if c in FOREGROUND:
        if any(other in FOREGROUND for other in rivals):
            return None
        return True
    if any(other in FOREGROUND for other in rivals):
        return False
    return all((entry["own"], c) < (rivals[other], other) for other in rivals)


def refused_twice(bursts, searched, refused):
    """Contexts with two bursts refused for rank and no search of theirs in between."""
    last = {}
    twice = []
    for b, burst in enumerate(bursts):
        if b in refused:
            if last.get(burst.context) == "refused":
                twice.append(f"burst {b} of context {burst.context}")
            last[burst.context] = "refused"
        elif b in searched:
            last[burst.context] = "searched"
    return twice


def stretches(bursts):
    """Bursts that follow the one before at the minimum spacing, and at 3,000 to 8,000 cycles."""
    found = {"minimum": [], "average": []}
    for index in range(1, len(bursts)):
        gap = bursts[index].cycle - bursts[index - 1].cycle
        if gap == MIN_SPACING:
            found["minimum"].append(index)
        elif AVERAGE_SPACING[0] <= gap <= AVERAGE_SPACING[1]:
            found["average"].append(index)
    return found


def stretch_misses(bursts, searched, abandoned, waiting, indices):
    """Each burst of the stretch against the specification: no search is abandoned, a burst
    whose last cell comes before the previous search can have ended is not searched, and one
    that comes after it surely ended, in acquisition and not refused for rank, is searched."""
    misses = [f"search of burst {b} abandoned" for b, _, _ in abandoned if b in indices]
    previous = None
    for b in range(len(bursts)):
        end = bursts[b].cycle + len(bursts[b].cells)
        if b in indices:
            if previous is None:
                earliest, latest = -1, -1
            else:
                start = bursts[previous].cycle + len(bursts[previous].cells) + LAST_CELL_TO_RUN
                earliest, latest = start + PASSES * PASS_CYCLES[0], start + PASSES * PASS_CYCLES[1]
            if b in searched and end <= earliest:
                misses.append(f"burst {b} is searched before the search of burst {previous} can end")
            if b in waiting:
                rank = ranks_first(bursts[b].context, waiting[b])
                if b not in searched and end > latest and rank:
                    misses.append(f"burst {b} of context {bursts[b].context} is not searched")
                if b in searched and rank is False:
                    misses.append(f"burst {b} of context {bursts[b].context} is searched out of rank")
        if b in searched:
            previous = b
    return misses


@pytest.fixture(scope="module")
def workload():
    return record_workload()


@pytest.mark.parametrize("name", ["minimum", "average"])
def test_stretch_follows_the_search_rules(workload, name):
    vectors, block, waiting, refused = workload
    searched = {entry[0] for entry in block.completed_searches}
    indices = stretches(vectors.bursts)[name]
    assert len(indices) >= 48
    assert any(b in searched for b in indices)
    assert stretch_misses(vectors.bursts, searched, block.abandoned_searches, waiting, set(indices)) == []


def test_stretch_check_fails_on_a_moved_search(workload):
    vectors, block, waiting, refused = workload
    searched = {entry[0] for entry in block.completed_searches}
    indices = set(stretches(vectors.bursts)["average"])
    first = min(b for b in searched if b in indices and vectors.bursts[b].context not in FOREGROUND)
    moved = (searched - {first}) | {first + 1}
    assert stretch_misses(vectors.bursts, moved, [], waiting, indices) != []
    assert stretch_misses(vectors.bursts, searched, [(first, 0, 0)], waiting, indices) != []


def test_no_burst_refused_for_rank_twice_in_a_row(workload):
    vectors, block, waiting, refused = workload
    searched = {entry[0] for entry in block.completed_searches}
    assert refused
    assert refused_twice(vectors.bursts, searched, refused) == []
    first = min(refused)
    later = min(b for b in searched if b > first and vectors.bursts[b].context == vectors.bursts[first].context)
    assert refused_twice(vectors.bursts, searched - {later}, refused | {later}) != []
