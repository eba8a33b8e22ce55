"""The release 2.1 search cases build, with the outcomes that their generator checks."""

import pytest

import registers as regs
import search_cases


@pytest.mark.parametrize("name", sorted(search_cases.CASES))
def test_case_builds(name):
    vectors, session = search_cases.CASES[name]()
    assert vectors.bursts and vectors.host


@pytest.mark.parametrize("name", sorted(search_cases.CASES_24_LANES))
def test_case_builds_at_24_lanes(name, monkeypatch):
    monkeypatch.setattr(regs, "LANES", 24)
    vectors, session = search_cases.CASES_24_LANES[name]()
    assert vectors.name == name and session.block.passes == 3
    assert vectors.bursts and vectors.host


@pytest.mark.parametrize("name", sorted(search_cases.CASES_24_LANES))
def test_24_lane_case_refuses_8_lanes(name):
    with pytest.raises(ValueError, match="24 lanes"):
        search_cases.CASES_24_LANES[name]()


def test_pair_case_builds_at_24_lanes(monkeypatch):
    monkeypatch.setattr(regs, "LANES", 24)
    vectors, session = search_cases.pair_frame_partner_24()
    assert session.block.contexts[1].frame_known


def test_ruled_out_case_refuses_a_context_that_does_not_acquire(monkeypatch):
    configure = search_cases.Session.configure_context

    def without_station(session, c, standard, **options):
        configure(session, c, standard, threshold=search_cases.NO_PEAK)

    monkeypatch.setattr(search_cases.Session, "configure_context", without_station)
    with pytest.raises(ValueError, match="ruled_out_at_end"):
        search_cases.ruled_out_at_end()


def test_ruled_out_case_at_24_lanes_refuses_a_context_that_acquires(monkeypatch):
    configure = search_cases.Session.configure_context

    def with_station(session, c, standard, **options):
        configure(session, c, standard)

    monkeypatch.setattr(regs, "LANES", 24)
    monkeypatch.setattr(search_cases.Session, "configure_context", with_station)
    with pytest.raises(ValueError, match="ruled_out_at_end_24"):
        search_cases.ruled_out_at_end_24()
