"""Failure probabilities of a codeword under random bit errors.

Errors are independent with probability rber per stored bit, so the errors
in a row of n bits are binomial. Decoding runs level by level from the
lowest strength: at level s every row is decoded with strength s, and the
outer code A_s corrects up to (18 - k_s) // 2 rows whose syndrome came out
wrong. A row gives a wrong syndrome at level s when it holds more than s
errors. Miscorrections are counted as errors, never as erasures.

row_failure(row, strength, rber)   P(row holds more than its strength)
stage_failure(profile, stage, rber) P(level `stage` fails)
codeword_failure(profile, rber)    union bound over the levels
uber(profile, rber)                codeword failure over 16,384 data bits
lightest(rber)                     every legal profile with the fewest
                                   redundancy words that meets the target

Running the module prints the tables of the code chapter.
"""

import math
from functools import lru_cache
from itertools import combinations_with_replacement

from . import code

TARGET_UBER = 1e-15
DATA_BITS = 64 * code.CODEWORD_WORDS

# End-of-life raw bit error rates at 5e4 P/E cycles: retention error after the
# refresh interval plus program interference.
PROGRAM_INTERFERENCE = 2.0e-6
DESIGN_RBER = {
    0: 2.0e-6 + PROGRAM_INTERFERENCE,      # refresh every day
    1: 1.8e-5 + PROGRAM_INTERFERENCE,      # every 3 days
    2: 5.06e-5 + PROGRAM_INTERFERENCE,     # every week
    3: 2.0e-4 + PROGRAM_INTERFERENCE,      # every 3 weeks
}


def row_bits(row, strength):
    return 64 * code.row_words(row) + 10 * strength


@lru_cache(maxsize=None)
def binomial_tail(bits, rber, errors):
    """P(more than `errors` of `bits` bits are wrong)."""
    total = 0.0
    for count in range(errors + 1, min(bits, errors + 80) + 1):
        total += math.exp(math.lgamma(bits + 1) - math.lgamma(count + 1) - math.lgamma(bits - count + 1)
                          + count * math.log(rber) + (bits - count) * math.log1p(-rber))
    return total


def row_failure(row, strength, rber):
    return binomial_tail(row_bits(row, strength), rber, strength)


def levels(profile):
    values = code.strengths(profile)
    return range(min(values), max(values) + 1)


def correctable_rows(profile, stage):
    if stage > code.STAGES:
        return 0
    return (code.ROWS - code.info_rows(profile, stage)) // 2


def more_than(probabilities, limit):
    """P(more than `limit` of independent events occur), summed from the tail."""
    counts = [1.0]
    for probability in probabilities:
        counts = [a * (1 - probability) + b * probability for a, b in zip(counts + [0.0], [0.0] + counts)]
    return sum(counts[limit + 1:])


def stage_failure(profile, stage, rber):
    values = code.strengths(profile)
    wrong = [binomial_tail(row_bits(row, t), rber, stage) for row, t in enumerate(values)]
    return more_than(wrong, correctable_rows(values, stage))


def codeword_failure(profile, rber):
    return sum(stage_failure(profile, stage, rber) for stage in levels(profile))


def uber(profile, rber):
    return codeword_failure(profile, rber) / DATA_BITS


def legal_profiles(max_words):
    """Every profile that meets the construction's rules within max_words."""
    for values in combinations_with_replacement(range(1, code.MAX_STRENGTH + 1), code.ROWS):
        if max(values[:4]) > 6:
            continue
        if code.redundancy_words(values) > max_words:
            continue
        if set(values) != set(range(values[0], values[-1] + 1)):
            continue
        yield list(values)


def lightest(rber, max_words=23):
    best = None
    found = []
    for values in legal_profiles(max_words):
        words = code.redundancy_words(values)
        if best is not None and words > best:
            continue
        if uber(values, rber) > TARGET_UBER:
            continue
        if best is None or words < best:
            best = words
            found = []
        found.append(values)
    return best, found


def report():
    lines = ["profile  rber      bits  words  codeword    uber"]
    for number in range(4):
        rber = DESIGN_RBER[number]
        lines.append(f"{number}        {rber:.2e}  {code.redundancy_bits(number):4d}  {code.redundancy_words(number):5d}"
                     f"  {codeword_failure(number, rber):.2e}    {uber(number, rber):.2e}")
    lines.append("")
    lines.append("profile  level  k  correctable  failure")
    for number in range(4):
        rber = DESIGN_RBER[number]
        for stage in levels(number):
            k = code.info_rows(number, stage) if stage <= code.STAGES else code.ROWS
            lines.append(f"{number}        {stage}      {k:2d} {correctable_rows(number, stage):5d}"
                         f"        {stage_failure(number, stage, rber):.1e}")
    lines.append("")
    lines.append("profile  strength  row failure (14-word row)")
    for number in range(4):
        rber = DESIGN_RBER[number]
        for strength in sorted(set(code.strengths(number))):
            lines.append(f"{number}        {strength}         {row_failure(4, strength, rber):.1e}")
    return "\n".join(lines)


if __name__ == "__main__":
    print(report())
