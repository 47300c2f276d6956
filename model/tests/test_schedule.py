import copy

import pytest

from pronghorn import code, schedule

LANES = (3, 4, 5, 6)
CODEWORDS = 6


@pytest.fixture(scope="module")
def traces():
    return {(lanes, profile): schedule.simulate(profile, lanes, CODEWORDS)
            for lanes in LANES for profile in range(4)}


@pytest.fixture
def trace(traces):
    return copy.deepcopy(traces[(4, 3)])


@pytest.mark.parametrize("lanes", LANES)
@pytest.mark.parametrize("profile", range(4))
def test_schedule_meets_rules(traces, lanes, profile):
    result = schedule.check_all(traces[(lanes, profile)])
    assert {name: found for name, found in result.items() if found} == {}


def test_every_row_runs(traces):
    for trace in traces.values():
        assert len(trace.rows) == CODEWORDS * code.ROWS
        assert all(row.release is not None for row in trace.rows)


def test_stage_chain_takes_six_cycles(traces):
    chains = [cycles for trace in traces.values()
              for _, _, cycles, chain in schedule.turnarounds(trace) if chain]
    assert chains and max(chains) == 6


def test_profile_three_turnaround_from_five_lanes(traces):
    for lanes in (5, 6):
        assert schedule.check_turnaround(traces[(lanes, 3)], literal=True) == []


def test_two_rows_done_together_leave_in_turn(traces):
    together = 0
    for trace in traces.values():
        for before, after in zip(trace.rows, trace.rows[1:]):
            if before.done == after.done:
                together += 1
                assert after.release > before.release
    assert together


# CHECKS SEEN TO FAIL

def test_bank_check_fails_without_phase_rule():
    timing = schedule.Timing(phase_rule=False)
    trace = schedule.simulate(3, 5, 1, timing)
    assert schedule.check_banks(trace)


def test_bank_check_fails_on_moved_start(trace):
    first, second = trace.rows[0], trace.rows[1]
    second.start = first.start + (second.first_word - first.first_word) % schedule.BANKS
    assert schedule.check_banks(trace)


def test_release_check_fails_on_swapped_rows(trace):
    trace.rows[3].release, trace.rows[4].release = trace.rows[4].release, trace.rows[3].release
    assert schedule.check_release(trace)


def test_turnaround_check_fails_on_late_done(trace):
    k = code.info_rows(trace.profile, 5)
    rows = trace.codeword_rows(0)
    data_ready = rows[k].last + trace.timing.finish(rows[k].strength)
    rows[k].done = max(rows[k - 1].release + 8, data_ready + 1)
    rows[k].taus[5] = rows[k].done - 4
    assert schedule.check_turnaround(trace)


def test_lane_check_fails_on_overlapping_rows(trace):
    lane = trace.rows[0].lane
    later = next(row for row in trace.rows[1:] if row.lane == lane)
    later.start = trace.rows[0].last
    assert schedule.check_lanes(trace)


def test_forced_check_fails_on_early_syndrome(trace):
    row = trace.codeword_rows(0)[7]
    complete = trace.stage_complete[(0, 6)]
    row.taus[6] = complete
    assert schedule.check_forced(trace)


def test_throughput_check_fails_on_tight_budget(trace):
    measured = schedule.cycles_per_codeword(trace)
    assert schedule.check_throughput(trace, budget=measured - 1)


def test_forced_check_fails_on_slow_done(trace):
    row = trace.codeword_rows(0)[7]
    row.done += 20
    assert any("cycles after its last forced syndrome" in found for found in schedule.check_forced(trace))


def test_lane_check_fails_on_rows_out_of_order(trace):
    trace.rows[5].start, trace.rows[6].start = trace.rows[6].start, trace.rows[5].start
    assert any("not after" in found for found in schedule.check_lanes(trace))
