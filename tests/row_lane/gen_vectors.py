import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from pronghorn.code import row_encode  # noqa: E402

# Field order of one row in the vector file, one hex value a line
FIELDS = 38
MEASURE_LAST_WORD = 1
MEASURE_TAU = 2
MEASURE_RATE = 4


def row_geometry(row):
    words = 15 if row < 4 else 14
    strongest = 6 if row < 4 else 8
    return words, strongest


def tau_delays(rng, strength, word_delay, words, pattern):
    """Cycles after start_valid at which stages 1..t-1 are sent, in increasing order."""
    count = strength - 1
    last_word = word_delay + words - 1
    if count == 0:
        return []
    if pattern == "early":
        return sorted(rng.sample(range(1, last_word + 1), count))
    if pattern == "late":
        return sorted(rng.sample(range(last_word + 1, last_word + 41), count))
    if pattern == "newest_late":
        return sorted(rng.sample(range(1, last_word + 1), count - 1)) + [last_word + 25]
    if pattern == "newest_later":
        return sorted(rng.sample(range(1, last_word + 1), count - 1)) + [last_word + 26]
    early = rng.randint(0, count)
    return (sorted(rng.sample(range(1, last_word + 1), early))
            + sorted(rng.sample(range(last_word + 1, last_word + 41), count - early)))


def make_row(rng, row, strength, pattern, gap, word_delay, release, flags):
    words, _ = row_geometry(row)
    data = [rng.getrandbits(64) for _ in range(words)]
    forced = {s: rng.getrandbits(10) for s in range(1, strength)}
    result = row_encode(data, strength, forced)

    parity = result["parity"]
    if parity >> (10 * strength):
        raise ValueError(f"model parity of row {row} has bits above 10t")
    syndromes = 0
    for s in range(1, 8):
        value = result["syndromes"][s]
        if s < strength and value != forced[s]:
            raise ValueError(f"model syndrome {s} of row {row} differs from its forced value")
        syndromes |= value << (10 * (s - 1))

    delays = tau_delays(rng, strength, word_delay, words, pattern)
    fields = [flags, row, strength, words, gap, word_delay, release]
    fields += data + [0] * (15 - words)
    fields += [forced.get(s, 0) for s in range(1, 8)]
    fields += delays + [0] * (7 - len(delays))
    fields += [parity, syndromes]
    assert len(fields) == FIELDS
    return fields


def random_row(rng):
    row = rng.randrange(18)
    _, strongest = row_geometry(row)
    return row, rng.randint(1, strongest)


def build(seed, random_rows):
    rng = random.Random(seed)
    rows = []

    # Latency from the last word with every forced syndrome early, one idle lane per row
    for strength in range(1, 9):
        row = 17 if strength > 6 else 0
        rows.append(make_row(rng, row, strength, "early", 30, 1, 0, MEASURE_LAST_WORD))

    # Latency from the newest forced syndrome, sent well after the data terms are done
    for strength in range(2, 9):
        row = 16 if strength > 6 else 1
        rows.append(make_row(rng, row, strength, "newest_late", 30, 1, 0, MEASURE_TAU))

    # Row rate: back to back, early forced syndromes, immediate release
    rate_strengths = [(row, t) for row, t in enumerate([1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8])]
    rate_strengths += [(2, 6), (3, 6), (0, 6), (1, 6)] + [(5, 8)] * 6
    for row, strength in rate_strengths:
        rows.append(make_row(rng, row, strength, "early", 0, 1, 0, MEASURE_RATE))

    # Random traffic: every pattern of forced syndromes, release and spacing
    for _ in range(random_rows):
        row, strength = random_row(rng)
        pattern = rng.choice(["early", "late", "mixed", "newest_late"])
        gap = rng.choice([0, 0, 0, 1, 2, 5])
        word_delay = rng.choice([1, 1, 2, 3])
        release = rng.choice([0, 0, 0, 1, 3, 12, 30])
        rows.append(make_row(rng, row, strength, pattern, gap, word_delay, release, 0))

    # Full lane: the first row of each three waits 40 cycles for release, so the second
    # waits in the finish and the third is held behind it
    for strength in range(1, 9):
        trio = [15, 16, 17] if strength > 6 else [3, 4, 5]
        for position, row in enumerate(trio):
            gap = 30 if position == 0 else 0
            release = 40 if position == 0 else 0
            rows.append(make_row(rng, row, strength, "early", gap, 1, release, 0))

    # Newest forced syndrome one cycle later than above, for the other cycle parity
    for strength in range(2, 9):
        row = 16 if strength > 6 else 1
        rows.append(make_row(rng, row, strength, "newest_later", 30, 1, 0, MEASURE_TAU))

    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=400, help="random rows after the directed ones")
    arguments = parser.parse_args()

    rows = build(arguments.seed, arguments.rows)
    with open(arguments.output, "w") as output:
        output.write(f"{len(rows):x}\n")
        for fields in rows:
            for value in fields:
                output.write(f"{value:x}\n")


if __name__ == "__main__":
    main()
