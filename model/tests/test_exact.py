# ============================================================================
# test_exact.py : distance against exact squared L2
# ============================================================================

import random
from fractions import Fraction

import pytest

from fmmodel import distance, fp16_decode, fp32_decode, leaf_row, match_query, node_row

SEED = 26
PAIRS_PER_FAMILY = 400
ULP_LIMIT = Fraction(3, 4)
MAX_NORMAL_FIELD = 30


# ----------------------------------------------------------------------------
# Exact reference
# ----------------------------------------------------------------------------

def exact_distance(query, desc):
    total = Fraction(0)
    for query_bits, desc_bits in zip(query, desc):
        difference = fp16_decode(query_bits) - fp16_decode(desc_bits)
        total += difference * difference
    return total


def binade(value):
    """e with 2^e <= value < 2^(e+1), for a positive rational."""
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def error_in_ulps(result, exact):
    """Distance of FP32 bits from the exact value, in ulps of the exact value."""
    if exact == 0:
        return Fraction(0) if result == 0 else None
    ulp = Fraction(2) ** (binade(exact) - 23)
    return abs(fp32_decode(result) - exact) / ulp


def round_to_fp32(value):
    """FP32 bits of a positive normal rational, nearest even."""
    exponent = binade(value)
    scaled = value / Fraction(2) ** (exponent - 23)
    mantissa = scaled.numerator // scaled.denominator
    remainder = scaled - mantissa
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    return (exponent + 127) << 23 | (mantissa & 0x7FFFFF)


def misses(pairs):
    """Pairs whose distance is not within ULP_LIMIT of the exact value."""
    found = []
    for query, desc in pairs:
        result = distance(query, desc)
        exact = exact_distance(query, desc)
        error = error_in_ulps(result, exact)
        if result >> 31 or error is None or error >= ULP_LIMIT:
            found.append((error, result, round_to_fp32(exact) if exact else 0, query, desc))
    return found


def report(found, total):
    known = [entry for entry in found if entry[0] is not None]
    worst = max(known, key=lambda entry: entry[0]) if known else found[0]
    error, result, wanted, query, desc = worst
    lanes = [n for n in range(64) if query[n] != desc[n]]
    text = "worst" if error is None else "worst %.1f ulp" % float(error)
    return ("%d of %d pairs at or beyond %s ulp; %s: got %08X, exact rounds to %08X, "
            "lanes %s, query %s, desc %s"
            % (len(found), total, ULP_LIMIT, text, result, wanted, lanes[:8],
               ["%04X" % query[n] for n in lanes[:8]], ["%04X" % desc[n] for n in lanes[:8]]))


def check_family(pairs):
    found = misses(pairs)
    if found:
        pytest.fail(report(found, len(pairs)), pytrace=False)


# ----------------------------------------------------------------------------
# Element patterns
# ----------------------------------------------------------------------------

def element(rng, field, sign=None):
    if sign is None:
        sign = rng.randrange(2)
    return sign << 15 | field << 10 | rng.randrange(0x400)


def finite(rng):
    return element(rng, rng.randrange(MAX_NORMAL_FIELD + 1))


def gap_pair(rng):
    """Two elements whose exponents differ by 4 to 29, low bits set."""
    gap = rng.randrange(4, MAX_NORMAL_FIELD)
    high = rng.randrange(gap, MAX_NORMAL_FIELD + 1)
    big = element(rng, high)
    small = element(rng, high - gap) | 1
    return (big, small) if rng.randrange(2) else (small, big)


def nudged(rng, bits, steps):
    magnitude = (bits & 0x7FFF) + rng.choice(steps)
    return (bits & 0x8000) | max(0, min(0x7BFF, magnitude))


def vector_pair(rng, make_lane, density):
    query = [0] * 64
    desc = [0] * 64
    for lane in range(64):
        if rng.random() < density:
            query[lane], desc[lane] = make_lane(rng)
    return query, desc


def one_lane(rng, make_lane):
    query = [0] * 64
    desc = [0] * 64
    lane = rng.randrange(64)
    query[lane], desc[lane] = make_lane(rng)
    return query, desc


def family(name, count=PAIRS_PER_FAMILY):
    rng = random.Random("%d %s" % (SEED, name))
    return [FAMILIES[name](rng) for _ in range(count)]


FAMILIES = {
    "random": lambda rng: ([finite(rng) for _ in range(64)], [finite(rng) for _ in range(64)]),

    "gap_one_lane": lambda rng: one_lane(rng, gap_pair),

    "gap_all_lanes": lambda rng: vector_pair(rng, gap_pair, 1.0),

    "gap_beside_zero": lambda rng: vector_pair(
        rng, lambda r: gap_pair(r) if r.randrange(2) else (0, finite(r)), 0.5),

    "subnormal": lambda rng: vector_pair(
        rng, lambda r: (element(r, 0), element(r, r.choice([0, 0, 1, 2]))), 0.7),

    "near_cancel": lambda rng: (lambda query: (
        query, [nudged(rng, bits, [0, 1, -1, 2, -2, 3, 8]) for bits in query]))(
        [finite(rng) for _ in range(64)]),

    "last_bit": lambda rng: (lambda query: (
        query, [bits ^ (1 if rng.random() < 0.3 else 0) for bits in query]))(
        [finite(rng) for _ in range(64)]),

    "large": lambda rng: vector_pair(
        rng, lambda r: (element(r, r.randrange(24, 31)), element(r, r.randrange(16, 31))), 0.8),

    "tiny": lambda rng: vector_pair(
        rng, lambda r: (element(r, r.randrange(0, 8)), element(r, r.randrange(0, 8))), 0.8),

    "max_range": lambda rng: vector_pair(
        rng, lambda r: (r.randrange(2) << 15 | r.randrange(0x7BC0, 0x7C00),
                        r.randrange(2) << 15 | r.randrange(0x7BC0, 0x7C00)), 1.0),

    "large_and_small": lambda rng: vector_pair(
        rng, lambda r: gap_pair(r) if r.randrange(2) else
        (element(r, r.randrange(27, 31)), element(r, r.randrange(27, 31))), 1.0),
}


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

ONE = 0x3C00
QUERY = [ONE] + [0] * 63
DESC_A = [0x2C01] + [0] * 63
DESC_B = [0x2C02, 0x2240] + [0] * 62
DISTANCE_A = 0x3F60F880
DISTANCE_B = 0x3F60FAC4

# Rounding carry into exponent 127, from 1 - 2^-27 + 2^-32 + 2^-34
QUERY_CARRY = [ONE, 0x2400, 0x1000, 0x0000, 0x1400] + [0] * 11 + [0xBC00] + [0] * 47
DESC_C = [0x1000, 0xA3FE, 0x0000, 0x9000, 0x1010] + [0] * 11 + [0xBC00] + [0] * 47
DISTANCE_CARRY = 0x3F800000

# Indices and results of the top-level bench's exact_l2 phase
INDEX_A = 0x104
INDEX_B = 0x2C5
INDEX_C = 0x3C8
RESULT_EXACT = 0x016412C53F60F880
RESULT_CARRY = 0x02EF22C53F800000


def test_example_reference_values():
    assert round_to_fp32(exact_distance(QUERY, DESC_A)) == DISTANCE_A
    assert round_to_fp32(exact_distance(QUERY, DESC_B)) == DISTANCE_B


def test_example_a():
    assert "%08X" % distance(QUERY, DESC_A) == "%08X" % DISTANCE_A


def test_example_b():
    assert "%08X" % distance(QUERY, DESC_B) == "%08X" % DISTANCE_B


def test_example_order():
    assert distance(QUERY, DESC_A) < distance(QUERY, DESC_B)


def test_carry_exact_value():
    exact = exact_distance(QUERY_CARRY, DESC_C)
    assert exact == 1 - Fraction(1, 2 ** 27) + Fraction(1, 2 ** 32) + Fraction(1, 2 ** 34)
    assert 1 - Fraction(1, 2 ** 25) <= exact < 1
    assert round_to_fp32(exact) == DISTANCE_CARRY


def test_carry_out_of_all_ones_mantissa():
    result, beats = distance(QUERY_CARRY, DESC_C, trace=True)
    acc = beats[-1]["acc"]
    lead = acc.bit_length() - 1

    # 24 mantissa bits and the round bit all set
    assert acc >> (lead - 24) == (1 << 25) - 1
    assert "%08X" % result == "%08X" % DISTANCE_CARRY


def test_carry_bench_results():
    descriptors = [[0] * 64 for _ in range(1024)]
    descriptors[INDEX_A] = DESC_A
    descriptors[INDEX_B] = DESC_B
    descriptors[INDEX_C] = DESC_C
    tree = ([node_row(0, ONE, 0x100, 0x100)], [leaf_row([INDEX_A, INDEX_B, INDEX_C])])
    trees = [tree] * 4
    assert "%016X" % match_query(QUERY, descriptors, trees, 1, check_limit=4) == "%016X" % RESULT_EXACT
    assert "%016X" % match_query(QUERY_CARRY, descriptors, trees, 2, check_limit=6) \
        == "%016X" % RESULT_CARRY


def test_zero_distance():
    rng = random.Random(SEED)
    pairs = [([0] * 64, [0] * 64), ([0x8000] * 64, [0] * 64)]
    for _ in range(50):
        query = [finite(rng) for _ in range(64)]
        pairs.append((query, list(query)))
        pairs.append((query, [bits ^ 0x8000 if bits & 0x7FFF == 0 else bits for bits in query]))
    for query, desc in pairs:
        assert distance(query, desc) == 0


def test_error_measure_rejects_one_ulp():
    exact = exact_distance(QUERY, DESC_A)
    assert error_in_ulps(DISTANCE_A, exact) < ULP_LIMIT
    assert error_in_ulps(DISTANCE_A + 1, exact) >= ULP_LIMIT
    assert error_in_ulps(DISTANCE_A - 1, exact) >= ULP_LIMIT
    assert error_in_ulps(1, Fraction(0)) is None


# ----------------------------------------------------------------------------
# Families against the exact value
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", sorted(FAMILIES))
def test_family_within_three_quarter_ulp(name):
    check_family(family(name))
