"""Arithmetic in GF(2^10) and GF(2)[x], and the BCH and RS generators of the code."""

M = 10
FIELD_POLY = 0b10000001001          # x^10 + x^3 + 1
ORDER = (1 << M) - 1                # 1023

EXP = [0] * (2 * ORDER)
LOG = [0] * (1 << M)
_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & (1 << M):
        _value ^= FIELD_POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^10)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def alpha(n):
    return EXP[n % ORDER]


# BINARY POLYNOMIALS
# A binary polynomial is a Python int, bit i holding the coefficient of x^i.

def pmul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def pmod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def peval(p, x):
    """Value of binary polynomial p at field element x (Horner, highest degree first)."""
    result = 0
    for bit in range(p.bit_length() - 1, -1, -1):
        result = mul(result, x) ^ ((p >> bit) & 1)
    return result


def minimal_poly(i):
    """Minimal polynomial over GF(2) of alpha^i, as a binary polynomial."""
    coset = []
    exponent = i % ORDER
    while exponent not in coset:
        coset.append(exponent)
        exponent = (exponent * 2) % ORDER
    # product of (x + alpha^e) over the coset, coefficients in GF(2^10)
    coeffs = [1]
    for e in coset:
        root = alpha(e)
        shifted = [0] + coeffs
        scaled = [mul(c, root) for c in coeffs] + [0]
        coeffs = [a ^ b for a, b in zip(shifted, scaled)]
    poly = 0
    for degree, c in enumerate(coeffs):
        if c not in (0, 1):
            raise ArithmeticError("minimal polynomial has a non-binary coefficient")
        poly |= c << degree
    return poly


def bch_generator(t):
    """g_t = m_1 m_3 ... m_(2t-1); degree 10t for t <= 8."""
    g = 1
    for j in range(t):
        g = pmul(g, minimal_poly(2 * j + 1))
    return g


BCH_GENERATORS = {t: bch_generator(t) for t in range(1, 9)}


# REED-SOLOMON OUTER CODE
RS_PARITY = 17


def rs_generator():
    """prod_(j=1..17) (x - beta^j), beta = alpha; list of GF(2^10) coefficients, index = degree."""
    coeffs = [1]
    for j in range(1, RS_PARITY + 1):
        root = alpha(j)
        shifted = [0] + coeffs
        scaled = [mul(c, root) for c in coeffs] + [0]
        coeffs = [a ^ b for a, b in zip(shifted, scaled)]
    return coeffs


RS_GENERATOR = rs_generator()
