"""Cycle model of row dispatch, row lanes, row release and the outer RS stages.

simulate(profile, lanes, codewords=8, timing=Timing()) -> Trace
    Runs `codewords` codewords back to back through `lanes` row lanes. Every
    row of the trace records its lane, the cycle of its first bank read
    (start), its last read (last), the cycle each forced syndrome reached the
    lane (taus), the cycle done_valid first rose (done) and its release.

Timing holds the latencies. finish(t) is the data-only finish of a row of
strength t, counted from its last word. The checks below take a Trace and
return a list of violations, empty when the rule holds:

check_banks      R1, no two reads of one bank in one cycle
check_release    R6, one row a cycle, in row order
check_turnaround R10, release of a stage's last information row to done of
                 its first redundancy row, where the forced syndrome set that
                 done (literal=True also counts rows whose own data finished
                 later)
check_lanes      rows started in order, one a cycle, and the lane protocol: one
                 row streaming, one row missing forced syndromes, the
                 finishing set free when the next row needs it
check_forced     forced syndromes in stage order, after their stage completes
check_throughput average cycles per codeword against 768 / lanes
"""

from dataclasses import dataclass, field
from typing import Callable, Dict, List, Optional

from . import code

BANKS = 8
MIN_ROW_WORDS = 14


def default_finish(strength):
    return 8 + strength + strength


@dataclass
class Timing:
    finish: Callable[[int], int] = default_finish
    tau_delay: int = 2            # release of the last information row to tau_valid at the lane
    tau_to_done: int = 4          # last tau_valid to done_valid
    turnaround_limit: int = 7
    taus_per_stage: int = 1       # forced syndromes one stage's select register sends in a cycle
    finish_margin: int = 0        # cycles between the finishing row's done and the next row's last word
    phase_rule: bool = True       # R1 dispatch rule; off only to show the collision


@dataclass
class Row:
    codeword: int
    row: int
    strength: int
    first_word: int
    words: int
    lane: Optional[int] = None
    start: Optional[int] = None
    taus: Dict[int, int] = field(default_factory=dict)
    done: Optional[int] = None
    release: Optional[int] = None

    @property
    def row_key(self):
        return (self.codeword, self.row)

    @property
    def last(self):
        return self.start + self.words - 1

    @property
    def complete_taus(self):
        return len(self.taus) == self.strength - 1

    def bank(self, cycle):
        return (self.first_word + cycle - self.start) % BANKS


@dataclass
class Trace:
    profile: List[int]
    lanes: int
    timing: Timing
    rows: List[Row]
    stage_complete: Dict[tuple, int]

    def codeword_rows(self, number):
        return self.rows[number * code.ROWS:(number + 1) * code.ROWS]


def simulate(profile, lanes, codewords=8, timing=None, limit=100000):
    timing = timing or Timing()
    strengths = code.strengths(profile)
    info = {s: code.info_rows(strengths, s) for s in range(1, code.STAGES + 1)}
    rows = [Row(k, r, strengths[r], code.row_first_word(r), code.row_words(r))
            for k in range(codewords) for r in range(code.ROWS)]
    lane_rows = [[] for _ in range(lanes)]
    stage_complete = {}
    next_dispatch = 0
    next_release = 0

    def available(row, stage):
        if info[stage] == 0:
            return row.start
        complete = stage_complete.get((row.codeword, stage))
        return None if complete is None else complete + timing.tau_delay

    def predicted_done(row):
        done = row.last + timing.finish(row.strength)
        if row.taus:
            done = max(done, max(row.taus.values()) + timing.tau_to_done)
        return done

    def lane_ready(lane, cycle):
        held = [row for row in lane_rows[lane] if row.release is None]
        for row in held:
            if row.last >= cycle or not row.complete_taus:
                return False
            if row.taus and max(row.taus.values()) >= cycle:
                return False
        if not held or held[-1].done is not None:
            return True
        # the finishing set must be free again by the new row's last word
        if len(held) > 1:
            return False
        return predicted_done(held[-1]) <= cycle + MIN_ROW_WORDS - 1 - timing.finish_margin

    for cycle in range(limit):
        if next_release == len(rows):
            break

        # RELEASE
        row = rows[next_release]
        if row.done is not None and row.done <= cycle:
            row.release = cycle
            next_release += 1
            for stage in range(row.strength, code.STAGES + 1):
                if row.row == info[stage] - 1:
                    stage_complete[(row.codeword, stage)] = cycle

        # FORCED SYNDROMES
        sent = {}
        waiting = [r for r in rows[next_release:next_dispatch] if not r.complete_taus]
        for row in waiting:
            stage = len(row.taus) + 1
            ready = available(row, stage)
            if ready is None or ready > cycle or cycle < row.start:
                continue
            if sent.get(stage, 0) >= timing.taus_per_stage:
                continue
            sent[stage] = sent.get(stage, 0) + 1
            row.taus[stage] = cycle

        # DONE
        for row in rows[next_release:next_dispatch]:
            if row.done is not None or not row.complete_taus:
                continue
            if cycle < predicted_done(row):
                continue
            earlier = [r for r in lane_rows[row.lane] if r is not row and r.row_key < row.row_key]
            if any(r.release is None or r.release >= cycle for r in earlier):
                continue
            row.done = cycle

        # DISPATCH, first bank read in this cycle
        if next_dispatch < len(rows):
            row = rows[next_dispatch]
            streaming = [r.bank(cycle) for lane in lane_rows for r in lane if r.start <= cycle <= r.last]
            clash = timing.phase_rule and row.first_word % BANKS in streaming
            free = [lane for lane in range(lanes) if lane_ready(lane, cycle)]
            if free and not clash:
                row.lane = free[0]
                row.start = cycle
                lane_rows[row.lane].append(row)
                next_dispatch += 1
    else:
        raise RuntimeError(f"schedule did not finish in {limit} cycles")

    return Trace(strengths, lanes, timing, rows, stage_complete)


# CHECKS

def check_banks(trace):
    violations = []
    reads = {}
    for row in trace.rows:
        for cycle in range(row.start, row.last + 1):
            key = (cycle, row.bank(cycle))
            if key in reads:
                violations.append(f"cycle {cycle}: rows {reads[key]} and {row.row_key} read bank {key[1]}")
            reads[key] = row.row_key
    return violations


def check_release(trace):
    violations = []
    for before, after in zip(trace.rows, trace.rows[1:]):
        if after.release <= before.release:
            violations.append(f"row {after.row_key} released in cycle {after.release}, "
                              f"not after row {before.row_key} in cycle {before.release}")
    for row in trace.rows:
        if row.release < row.done:
            violations.append(f"row {row.row_key} released before it was done")
    return violations


def turnarounds(trace):
    """(codeword, stage, cycles, chain) for every stage with information and redundancy rows.

    cycles runs from the release of the stage's last information row to done
    of its first redundancy row. chain is True when the forced syndrome set
    that done, and False when the row's own data-only finish ended later.
    """
    found = []
    timing = trace.timing
    for number in range(len(trace.rows) // code.ROWS):
        rows = trace.codeword_rows(number)
        for stage in range(1, code.STAGES + 1):
            k = code.info_rows(trace.profile, stage)
            if not 0 < k < code.ROWS:
                continue
            first = rows[k]
            data_ready = first.last + timing.finish(first.strength)
            chain = first.done > data_ready
            found.append((number, stage, first.done - rows[k - 1].release, chain))
    return found


def check_turnaround(trace, literal=False):
    limit = trace.timing.turnaround_limit
    return [f"codeword {number} stage {stage}: {cycles} cycles"
            for number, stage, cycles, chain in turnarounds(trace)
            if cycles > limit and (chain or literal)]


def check_lanes(trace):
    violations = []
    for before, after in zip(trace.rows, trace.rows[1:]):
        if after.start <= before.start:
            violations.append(f"row {after.row_key} started in cycle {after.start}, not after {before.row_key}")
    for lane in range(trace.lanes):
        rows = [row for row in trace.rows if row.lane == lane]
        for before, after in zip(rows, rows[1:]):
            if after.start <= before.last:
                violations.append(f"lane {lane}: row {after.row_key} starts while {before.row_key} streams")
            if before.done > after.last:
                violations.append(f"lane {lane}: row {before.row_key} still finishing after the last word "
                                  f"of {after.row_key}")
            if not before.taus or max(before.taus.values()) < after.start:
                continue
            violations.append(f"lane {lane}: row {after.row_key} started while {before.row_key} "
                              f"still lacked a forced syndrome")
    return violations


def check_forced(trace):
    violations = []
    for row in trace.rows:
        stages = sorted(row.taus)
        if stages != list(range(1, row.strength)):
            violations.append(f"row {row.row_key}: forced syndromes for stages {stages}")
            continue
        cycles = [row.taus[s] for s in stages]
        if any(b <= a for a, b in zip(cycles, cycles[1:])):
            violations.append(f"row {row.row_key}: forced syndromes not one a cycle in stage order")
        for stage in stages:
            complete = trace.stage_complete.get((row.codeword, stage))
            if complete is not None and row.taus[stage] < complete + trace.timing.tau_delay:
                violations.append(f"row {row.row_key}: stage {stage} forced before its stage completed")
            if complete is None and code.info_rows(trace.profile, stage) > 0:
                violations.append(f"row {row.row_key}: stage {stage} never completed")
        if not row.taus:
            continue
        earlier = [r.release + 1 for r in trace.rows if r.lane == row.lane and r.row_key < row.row_key]
        allowed = max([max(cycles) + trace.timing.tau_to_done, row.last + trace.timing.finish(row.strength)]
                      + earlier)
        if row.done > allowed:
            late = row.done - max(cycles)
            violations.append(f"row {row.row_key}: done {late} cycles after its last forced syndrome")
    return violations


def cycles_per_codeword(trace):
    count = len(trace.rows) // code.ROWS
    ends = [trace.codeword_rows(number)[-1].release for number in range(count)]
    return (ends[-1] - ends[0]) / (count - 1)


def check_throughput(trace, budget=None):
    budget = budget if budget is not None else 768 / trace.lanes
    measured = cycles_per_codeword(trace)
    return [] if measured <= budget else [f"{measured:.1f} cycles a codeword against {budget:.1f}"]


CHECKS = (check_banks, check_release, check_turnaround, check_lanes, check_forced, check_throughput)


def check_all(trace):
    return {check.__name__: check(trace) for check in CHECKS}
