"""Reference encoder for one Pronghorn-ECC codeword.

A codeword is 256 page words of 64 bits, cut into 18 rows. Every row is a
shortened binary BCH codeword of its own strength t (1 to 8), and for each
outer stage s = 1..7 the syndromes S_(2s+1) of the 18 rows form a codeword of
a punctured Reed-Solomon code over GF(2^10).

API

row_encode(words, strength, forced) -> dict
    words     the row's data words (64-bit ints), first word first
    strength  t, 1 to 8
    forced    {s: S_(2s+1) value} for s = 1..t-1
    Returns
      data_syndromes  {j: S_j(d x^(10t))} for odd j = 1..15
      parity          p as an int, bit i = coefficient of x^i, below 10t bits
      syndromes       {s: S_(2s+1)(c)} of the finished row, s = 1..7

encode_codeword(words, profile) -> dict
    words    the 256 words of the codeword
    profile  0 to 3, or a list of 18 strengths
    Returns
      rows        list of 18 row_encode dicts, each with strength, forced,
                  first_word and word_count added
      stages      {s: dict(k, info, parity)} for s = 1..7
      redundancy  list of 64-bit ints, row 0 parity at the low end

parity_direct(words, strength, forced) solves the same parity by Gaussian
elimination over GF(2) and is kept to cross-check the incremental form.
"""

from . import gf

ROWS = 18
STAGES = 7
MAX_STRENGTH = 8
WORD_BITS = 64
CODEWORD_WORDS = 256
WORD_MASK = (1 << WORD_BITS) - 1

# ROW GEOMETRY

def row_words(row):
    return 15 if row < 4 else 14


def row_first_word(row):
    return 15 * row if row < 4 else 60 + 14 * (row - 4)


# STRENGTH PROFILES
PROFILES = {
    0: [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 3, 3, 4, 4],
    1: [1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 4, 5, 5],
    2: [1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 4, 5, 6, 6],
    3: [1, 2, 3, 4, 5, 6, 7, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8],
}


def strengths(profile):
    if isinstance(profile, int):
        return list(PROFILES[profile])
    return list(profile)


def check_profile(profile):
    """Raise ValueError unless the strengths meet the construction's rules."""
    values = strengths(profile)
    if len(values) != ROWS:
        raise ValueError("a profile has 18 strengths")
    for row, t in enumerate(values):
        limit = 6 if row < 4 else MAX_STRENGTH
        if not 1 <= t <= limit:
            raise ValueError(f"row {row}: strength {t} outside 1..{limit}")
    if any(b < a for a, b in zip(values, values[1:])):
        raise ValueError("strengths must not decrease along the rows")
    used = set(values)
    if used != set(range(min(used), max(used) + 1)):
        raise ValueError("strengths must form one contiguous range")
    if redundancy_words(values) > 23:
        raise ValueError("more than 23 redundancy words")


def info_rows(profile, stage):
    """k_s: the number of rows with strength <= s, which lead the row order."""
    return sum(1 for t in strengths(profile) if t <= stage)


def redundancy_bits(profile):
    return 10 * sum(strengths(profile))


def redundancy_words(profile):
    return -(-redundancy_bits(profile) // WORD_BITS)


# SYNDROMES

def syndrome(poly, j):
    """S_j of a binary polynomial, the value at alpha^j."""
    result = 0
    while poly:
        lowest = poly & -poly
        result ^= gf.EXP[(j * (lowest.bit_length() - 1)) % gf.ORDER]
        poly ^= lowest
    return result


def data_polynomial(words):
    poly = 0
    for word in words:
        poly = (poly << WORD_BITS) | (word & WORD_MASK)
    return poly


def _coset_solver(j):
    table = {}
    for h in range(1 << gf.M):
        table[gf.peval(h, gf.alpha(j))] = h
    return table


# h_s lookup: the binary polynomial of degree < 10 with a given value at alpha^(2s+1)
_SOLVE = {s: _coset_solver(2 * s + 1) for s in range(MAX_STRENGTH)}

# g_s(alpha^(2s+1)), with g_0 = 1
_GENERATOR_VALUE = {0: 1}
for _stage in range(1, MAX_STRENGTH):
    _GENERATOR_VALUE[_stage] = gf.peval(gf.BCH_GENERATORS[_stage], gf.alpha(2 * _stage + 1))


def _targets(strength, forced):
    targets = [0]
    for s in range(1, strength):
        if s not in forced:
            raise ValueError(f"forced syndrome of stage {s} missing for strength {strength}")
        targets.append(forced[s])
    return targets


# ROW ENCODER

def row_encode(words, strength, forced):
    if not 1 <= strength <= MAX_STRENGTH:
        raise ValueError(f"strength {strength} outside 1..8")
    targets = _targets(strength, forced)
    shifted = data_polynomial(words) << (10 * strength)
    data_syndromes = {j: syndrome(shifted, j) for j in range(1, 16, 2)}

    # Garner steps, newest constraint last
    parity = 0
    for s in range(strength):
        j = 2 * s + 1
        error = targets[s] ^ data_syndromes[j] ^ syndrome(parity, j)
        h = _SOLVE[s][gf.mul(error, gf.inv(_GENERATOR_VALUE[s]))]
        generator = 1 if s == 0 else gf.BCH_GENERATORS[s]
        parity ^= gf.pmul(generator, h)

    syndromes = {s: data_syndromes[2 * s + 1] ^ syndrome(parity, 2 * s + 1) for s in range(1, STAGES + 1)}
    return {"data_syndromes": data_syndromes, "parity": parity, "syndromes": syndromes}


def parity_direct(words, strength, forced):
    """Parity from the 10t syndrome equations, solved over GF(2)."""
    targets = _targets(strength, forced)
    shifted = data_polynomial(words) << (10 * strength)
    size = 10 * strength

    # one equation per bit of each target syndrome, columns are parity bits
    equations = []
    for s in range(strength):
        j = 2 * s + 1
        rhs = targets[s] ^ syndrome(shifted, j)
        for bit in range(gf.M):
            row = 0
            for i in range(size):
                if (gf.EXP[(j * i) % gf.ORDER] >> bit) & 1:
                    row |= 1 << i
            equations.append([row, (rhs >> bit) & 1])

    # elimination
    pivots = []
    for column in range(size):
        index = next((i for i, e in enumerate(equations) if (e[0] >> column) & 1 and i not in pivots), None)
        if index is None:
            raise ArithmeticError("syndrome equations are singular")
        pivot = equations[index]
        for other in equations:
            if other is not pivot and (other[0] >> column) & 1:
                other[0] ^= pivot[0]
                other[1] ^= pivot[1]
        pivots.append(index)

    solution = 0
    for column, index in enumerate(pivots):
        solution |= equations[index][1] << column
    return solution


# OUTER RS ENCODER

def rs_parity(info):
    """Systematic LFSR: coefficients of I(x) x^17 mod G(x), index = degree."""
    generator = gf.RS_GENERATOR
    register = [0] * gf.RS_PARITY
    for symbol in info:
        feedback = symbol ^ register[-1]
        for k in range(gf.RS_PARITY - 1, 0, -1):
            register[k] = register[k - 1] ^ gf.mul(feedback, generator[k])
        register[0] = gf.mul(feedback, generator[0])
    return register


def forced_syndromes(info, redundancy_rows):
    """Forced S_(2s+1) of the redundancy rows, first redundancy row first."""
    if not info:
        return [0] * redundancy_rows
    register = rs_parity(info)
    return [register[gf.RS_PARITY - 1 - i] for i in range(redundancy_rows)]


# CODEWORD ENCODER

def encode_codeword(words, profile):
    if len(words) != CODEWORD_WORDS:
        raise ValueError("a codeword holds 256 words")
    values = strengths(profile)
    check_profile(values)

    rows = []
    stages = {}
    for row, t in enumerate(values):
        # close every stage this row depends on
        for s in range(1, t):
            if s in stages:
                continue
            k = info_rows(values, s)
            info = [rows[i]["syndromes"][s] for i in range(k)]
            stages[s] = {"k": k, "info": info, "parity": forced_syndromes(info, ROWS - k)}

        forced = {s: stages[s]["parity"][row - stages[s]["k"]] for s in range(1, t)}
        first = row_first_word(row)
        count = row_words(row)
        result = row_encode(words[first:first + count], t, forced)
        result.update(strength=t, forced=forced, first_word=first, word_count=count)
        rows.append(result)

    for s in range(1, STAGES + 1):
        if s not in stages:
            k = info_rows(values, s)
            info = [rows[i]["syndromes"][s] for i in range(k)]
            stages[s] = {"k": k, "info": info, "parity": forced_syndromes(info, ROWS - k)}

    return {"rows": rows, "stages": stages, "redundancy": pack_redundancy(rows)}


def pack_redundancy(rows):
    packed = 0
    offset = 0
    for row in rows:
        packed |= row["parity"] << offset
        offset += 10 * row["strength"]
    count = -(-offset // WORD_BITS)
    return [(packed >> (WORD_BITS * j)) & WORD_MASK for j in range(count)]
