import random

import pytest

from pronghorn import code, gf

SEEDS = (1, 2)


def random_words(seed, count=code.CODEWORD_WORDS):
    generator = random.Random(seed)
    return [generator.getrandbits(64) for _ in range(count)]


def row_polynomial(words, row):
    """c_r(x) of a finished row, built here from the words and the parity."""
    data = 0
    first = row["first_word"]
    for word in words[first:first + row["word_count"]]:
        data = (data << 64) | word
    return (data << (10 * row["strength"])) | row["parity"]


def evaluate(poly, j):
    return gf.peval(poly, gf.alpha(j))


@pytest.fixture(scope="module", params=[(profile, seed) for profile in range(4) for seed in SEEDS])
def encoded(request):
    profile, seed = request.param
    words = random_words(seed)
    result = code.encode_codeword(words, profile)
    polys = [row_polynomial(words, row) for row in result["rows"]]
    return profile, words, result, polys


# ROW CHECKS

def row_failures(row, poly):
    failures = []
    if evaluate(poly, 1) != 0:
        failures.append("S_1 is not zero")
    for s in range(1, row["strength"]):
        if evaluate(poly, 2 * s + 1) != row["forced"][s]:
            failures.append(f"S_{2 * s + 1} differs from its forced value")
    return failures


def test_rows_meet_syndromes(encoded):
    _, _, result, polys = encoded
    for number, (row, poly) in enumerate(zip(result["rows"], polys)):
        assert row_failures(row, poly) == [], f"row {number}"
        assert row["parity"] >> (10 * row["strength"]) == 0
        for s in range(1, code.STAGES + 1):
            assert row["syndromes"][s] == evaluate(poly, 2 * s + 1)


def test_row_check_fails_on_corrupted_row(encoded):
    _, _, result, polys = encoded
    assert row_failures(result["rows"][17], polys[17] ^ (1 << 500))


# OUTER CODES
# Symbols of stage s sit at degrees k+16 (row 0) down to k-1 (row 17) of a
# length k+17 RS code; degrees k-2..0 are punctured.

def solve_gf(matrix, rhs):
    """Gaussian elimination over GF(2^10); returns the solution or None if inconsistent."""
    rows = [list(line) + [value] for line, value in zip(matrix, rhs)]
    columns = len(matrix[0]) if matrix else 0
    pivot_rows = []
    for column in range(columns):
        index = next((i for i in range(len(rows)) if i not in pivot_rows and rows[i][column]), None)
        if index is None:
            return None
        scale = gf.inv(rows[index][column])
        rows[index] = [gf.mul(scale, value) for value in rows[index]]
        for other in range(len(rows)):
            if other != index and rows[other][column]:
                factor = rows[other][column]
                rows[other] = [a ^ gf.mul(factor, b) for a, b in zip(rows[other], rows[index])]
        pivot_rows.append(index)
    for i in range(len(rows)):
        if i not in pivot_rows and rows[i][-1]:
            return None
    return [rows[index][-1] for index in pivot_rows]


def stage_failures(symbols, k):
    """Empty if the 18 symbols are a codeword of the stage's punctured RS code."""
    if k == 0:
        return [] if not any(symbols) else ["a stage without information rows is not all zero"]
    length = k + gf.RS_PARITY
    known = {k + 16 - row: value for row, value in enumerate(symbols)}
    unknown = list(range(k - 1))
    matrix = []
    rhs = []
    for j in range(1, gf.RS_PARITY + 1):
        matrix.append([gf.alpha(j * degree) for degree in unknown])
        total = 0
        for degree, value in known.items():
            total ^= gf.mul(value, gf.alpha(j * degree))
        rhs.append(total)
    if not unknown:
        solution = []
        if any(rhs):
            return ["stage syndromes fail an RS equation"]
    else:
        solution = solve_gf(matrix, rhs)
        if solution is None:
            return ["no punctured symbols satisfy the RS equations"]

    # every equation with the solved symbols filled in
    full = dict(known)
    full.update(zip(unknown, solution))
    assert len(full) == length
    failures = []
    for j in range(1, gf.RS_PARITY + 1):
        total = 0
        for degree, value in full.items():
            total ^= gf.mul(value, gf.alpha(j * degree))
        if total:
            failures.append(f"c(alpha^{j}) is not zero")
    return failures


def test_stages_are_rs_codewords(encoded):
    profile, _, result, polys = encoded
    strengths = code.strengths(profile)
    for s in range(1, code.STAGES + 1):
        k = sum(1 for t in strengths if t <= s)
        symbols = [evaluate(poly, 2 * s + 1) for poly in polys]
        assert stage_failures(symbols, k) == [], f"stage {s}"


def test_stage_check_fails_on_corrupted_row(encoded):
    profile, _, result, polys = encoded
    strengths = code.strengths(profile)
    polys = list(polys)
    polys[0] ^= 1 << 700
    failed = []
    for s in range(1, code.STAGES + 1):
        k = sum(1 for t in strengths if t <= s)
        if k in (0, code.ROWS):
            continue
        symbols = [evaluate(poly, 2 * s + 1) for poly in polys]
        if stage_failures(symbols, k):
            failed.append(s)
    assert failed


def test_forced_zeros_without_information_rows():
    words = random_words(5)
    result = code.encode_codeword(words, 2)
    profile = code.strengths(2)
    for s in range(1, code.STAGES + 1):
        if code.info_rows(profile, s) == 0:
            assert all(row["forced"].get(s, 0) == 0 for row in result["rows"])


# PARITY FORMS

def test_garner_matches_direct_solve(encoded):
    _, words, result, _ = encoded
    for row in result["rows"]:
        first = row["first_word"]
        direct = code.parity_direct(words[first:first + row["word_count"]], row["strength"], row["forced"])
        assert direct == row["parity"]


@pytest.mark.parametrize("strength", range(1, 9))
def test_garner_every_strength(strength):
    generator = random.Random(strength)
    for count in (14, 15):
        if count == 15 and strength > 6:
            continue
        words = [generator.getrandbits(64) for _ in range(count)]
        forced = {s: generator.getrandbits(10) for s in range(1, strength)}
        result = code.row_encode(words, strength, forced)
        assert result["parity"] == code.parity_direct(words, strength, forced)

        zero = code.row_encode(words, strength, {s: 0 for s in range(1, strength)})
        remainder = gf.pmod(code.data_polynomial(words) << (10 * strength), gf.BCH_GENERATORS[strength])
        assert zero["parity"] == remainder


def test_parity_comparison_fails_on_corrupted_row():
    words = random_words(3, 14)
    forced = {1: 0x155, 2: 0x2AA}
    result = code.row_encode(words, 3, forced)
    corrupted = list(words)
    corrupted[4] ^= 1 << 17
    assert code.parity_direct(corrupted, 3, forced) != result["parity"]


# ERROR DETECTION

def syndrome_vector(row, poly):
    expected = [0] + [row["forced"][s] for s in range(1, row["strength"])]
    actual = [evaluate(poly, 2 * s + 1) for s in range(row["strength"])]
    return [a ^ b for a, b in zip(actual, expected)]


def undetected(row, poly, positions):
    error = 0
    for position in positions:
        error ^= 1 << position
    return not any(syndrome_vector(row, poly ^ error))


def test_errors_up_to_strength_are_seen(encoded):
    profile, _, result, polys = encoded
    generator = random.Random(profile)
    for number, (row, poly) in enumerate(zip(result["rows"], polys)):
        length = 64 * row["word_count"] + 10 * row["strength"]
        assert not any(syndrome_vector(row, poly))
        for weight in range(1, row["strength"] + 1):
            for _ in range(6):
                positions = generator.sample(range(length), weight)
                assert not undetected(row, poly, positions), f"row {number}, errors at {positions}"


def test_every_single_error_is_seen():
    words = random_words(4)
    result = code.encode_codeword(words, 3)
    row = result["rows"][0]
    poly = row_polynomial(words, row)
    length = 64 * row["word_count"] + 10 * row["strength"]
    for position in range(length):
        assert not undetected(row, poly, [position])


def test_detection_check_fails_on_codeword_error():
    words = random_words(6)
    result = code.encode_codeword(words, 0)
    row = result["rows"][17]
    poly = row_polynomial(words, row)
    generator = gf.BCH_GENERATORS[row["strength"]] << 100
    positions = [i for i in range(generator.bit_length()) if (generator >> i) & 1]
    assert undetected(row, poly, positions)


# REDUNDANCY

def test_redundancy_packing(encoded):
    profile, _, result, _ = encoded
    bits = []
    for row in result["rows"]:
        bits.extend((row["parity"] >> i) & 1 for i in range(10 * row["strength"]))
    words = len(result["redundancy"])
    assert words == -(-len(bits) // 64) == code.redundancy_words(profile)
    bits.extend([0] * (64 * words - len(bits)))
    for j, word in enumerate(result["redundancy"]):
        assert word == sum(bit << i for i, bit in enumerate(bits[64 * j:64 * j + 64]))


def test_redundancy_words_per_profile():
    assert [code.redundancy_words(p) for p in range(4)] == [5, 6, 7, 19]
