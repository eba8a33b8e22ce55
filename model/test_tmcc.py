"""ISDB-Tsb frame from the TMCC word, and the search on the real carrier map."""

import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
import cases  # noqa: E402
from session import THRESHOLD, Session  # noqa: E402
from standards import GUARD, ISDB, STANDARDS, prbs_bits  # noqa: E402
from stimulus import Channel  # noqa: E402


def true_count(session, c):
    """Frame position of the context's last symbol as the transmitter sent it."""
    tx = session.transmitters[c]
    return (tx.position - 1) % tx.frame


@functools.cache
def isdb_frame():
    return cases.isdb_frame()


def phases_of(words):
    return [arith.bank_entry(w) & 0xFFFF for w in words] + [0] * (512 - len(words))


def test_isdb_alias_margin():
    """Noise-free symbols of every pilot phase against the phase-0 pattern: only
    phase 0 at the right offset passes the threshold, with a factor 2 either side."""
    standard = STANDARDS[ISDB]
    limit = THRESHOLD[ISDB] * 4
    for q in range(4):
        session = Session("alias", 9)
        tx = session.transmitter(1, ISDB, Channel(offset=5, noise=0))
        words, _ = tx.symbol(q)
        best, power = arith.search(phases_of(words), standard.pattern(), 8)
        if q == 0:
            assert best == 5 and power > 2 * limit
        else:
            assert power * 2 < limit


def test_isdb_alias_net_agreement_over_initial_states():
    for initial in (0x7FF, 0x123, 0x5A5, 0x3C1):
        bits = prbs_bits(433, initial)
        pattern = [12 * p for p in range(36)] + [432]
        for q in range(1, 4):
            for j in range(-3, 4):
                shift = 3 * q + 12 * j
                net = 0
                for a, b in zip(pattern, pattern[1:]):
                    ra, rb = a + shift, b + shift
                    if not (0 <= ra <= 431 and 0 <= rb <= 431):
                        continue
                    if ra % 12 != 3 * q or rb % 12 != 3 * q:
                        continue
                    agree = (bits[ra] ^ bits[rb]) == (bits[a] ^ bits[b])
                    net += 1 if agree else -1
                assert net <= 13


def test_search_ends_right_from_each_pilot_phase():
    vectors, session = isdb_frame()
    first_searched = {}
    for line in session.block.log:
        if line.startswith("search of burst") and " from " in line:
            burst = int(line.split()[3])
            first_searched.setdefault(vectors.bursts[burst].context, burst)
    for group in (cases.SEARCH_PLAN, cases.PHASE_PLAN):
        phases = set()
        for c, (position, first_word, offset) in group.items():
            burst = first_searched[c]
            phases.add((position + sum(1 for b in vectors.bursts[:burst] if b.context == c)) % 4)
        assert phases == {0, 1, 2, 3}
    for c, (position, first_word, offset) in cases.SEARCH_PLAN.items():
        kept = session.recorded[c]
        assert kept["offset"] == offset
        assert kept["position"] % 4 == kept["true_position"] % 4


def test_frame_found_from_both_forms():
    vectors, session = isdb_frame()
    found = [line for line in session.block.log if "finds TMCC word" in line]
    assert any(line.endswith("35ee") for line in found)
    assert any(line.endswith("ca11") for line in found)
    for c in cases.PHASE_PLAN:
        kept = session.recorded[c]
        assert kept["frame_known"] and kept["position"] == kept["true_position"]
    marked = {s.context for s in vectors.east if s.frame}
    assert set(cases.PHASE_PLAN) <= marked


def test_lost_symbol_keeps_the_frame_count():
    vectors, session = isdb_frame()
    assert any("lost pilot" in line for line in session.block.log)
    assert any("dropped: no free bank" in line for line in session.block.log)
    for c in cases.FAULT_PLAN:
        kept = session.recorded[c]
        assert kept["frame_known"] and kept["position"] == kept["true_position"]
        assert session.block.contexts[c].position == true_count(session, c)


def test_pair_branches_keep_their_own_counts():
    vectors, session = isdb_frame()
    orders = [tuple(b.context for b in vectors.bursts[n:n + 2]) for n in range(len(vectors.bursts) - 1)]
    assert (0, 1) in orders and (1, 0) in orders
    for c in cases.PAIR_PLAN:
        kept = session.recorded[c]
        assert kept["frame_known"] and kept["position"] == kept["true_position"]


def test_tmcc_entries_keep_their_index():
    standard = STANDARDS[ISDB]
    rows = [[i for i, p in enumerate(standard.pilots[q]) if p.tmcc] for q in range(4)]
    assert rows[0] == rows[1] == rows[2] == rows[3]
    assert [standard.pilots[0][i].carrier - GUARD for i in rows[0]] == [70, 133, 233, 410]
