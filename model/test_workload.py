"""Workload stretches against the search rules of the specification."""

import pytest

import cases
from block import Block

MIN_SPACING = 1024
AVERAGE_SPACING = (3000, 8000)
PASSES = 8
PASS_CYCLES = (512, 540)
LAST_CELL_TO_RUN = 10
FOREGROUND = (0, 1)


def record_workload():
    """The workload's vectors and searches, with the contexts that wait for a search and
    their last searched cycle as things stand when each burst's last cell is written. A burst
    that cannot be searched at all (its context tracks or is a candidate, or an ISDB-Tsb
    burst on a ruled-out pilot phase) is left out."""
    waiting = {}
    written = Block.written

    def recording(block, symbol):
        block.advance(symbol.end)
        if symbol.candidate and not symbol.research:
            waiting[symbol.burst] = {c: block.contexts[c].last_searched
                                     for c in range(16) if block.requesting(c)}
        written(block, symbol)

    Block.written = recording
    try:
        vectors, session = cases.workload()
    finally:
        Block.written = written
    return vectors, session.block, waiting


def ranks_first(c, waiting):
    """Foreground first, then the least recently searched, never-searched ones by number.
    None where the LFSR of a diversity pair decides."""
    rivals = [other for other in waiting if other != c]
    if c in FOREGROUND:
        if any(other in FOREGROUND for other in rivals):
            return None
        return True
    if any(other in FOREGROUND for other in rivals):
        return False
    return all((waiting[c], c) < (waiting[other], other) for other in rivals)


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
    that comes after it surely ended, in acquisition and ranking first, is searched."""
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
            if bursts[b].context in waiting.get(b, {}):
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
    vectors, block, waiting = workload
    searched = {entry[0] for entry in block.completed_searches}
    indices = stretches(vectors.bursts)[name]
    assert len(indices) >= 48
    assert any(b in searched for b in indices)
    assert stretch_misses(vectors.bursts, searched, block.abandoned_searches, waiting, set(indices)) == []


def test_stretch_check_fails_on_a_moved_search(workload):
    vectors, block, waiting = workload
    searched = {entry[0] for entry in block.completed_searches}
    indices = set(stretches(vectors.bursts)["average"])
    first = min(b for b in searched if b in indices and vectors.bursts[b].context not in FOREGROUND)
    moved = (searched - {first}) | {first + 1}
    assert stretch_misses(vectors.bursts, moved, [], waiting, indices) != []
    assert stretch_misses(vectors.bursts, searched, [(first, 0, 0)], waiting, indices) != []
