# ============================================================================
# test_distance.py : slice distance arithmetic
# ============================================================================
"""Distance against the exact squared L2 distance.

The slice truncates three times: each lane square, only where the exponent
gap is 7 or more, by less than two units of 2^(2*Emax-62); each
aligned lane by less than 2^(Eb-88); and the accumulator or beat sum at
each of the three later beats by less than 2^(Ea-88). The sum before FP32
rounding is therefore within

    sum over lanes with a gap of 7 or more 2 * 2^(2*Emax-62)
    + 16 * sum over beats 2^(Eb-88) + 3 * 2^(Ea-88)

of the exact value, and the rounding adds at most half a unit in the last
place. Eb and Ea are read from the model's trace. Every result is also held
within 0.75 of a unit in the last place of the exact value's binade, the
bound that the specification states.
"""

import random
from fractions import Fraction

import numpy as np
import pytest

from fmmodel import distance, fp16_decode, fp32_decode, random_map, random_queries
from fmmodel.distance import round_to_fp32


def exponent(bits):
    return max((bits >> 10) & 0x1F, 1)


def exact_and_bound(query, desc):
    _, beats = distance(query, desc, trace=True)
    total = Fraction(0)
    bound = Fraction(0)
    for beat in range(4):
        for lane in range(16 * beat, 16 * beat + 16):
            difference = fp16_decode(query[lane]) - fp16_decode(desc[lane])
            total += difference * difference
            lane_exp = max(exponent(query[lane]), exponent(desc[lane]))
            if abs(exponent(query[lane]) - exponent(desc[lane])) >= 7:
                bound += 2 * Fraction(2) ** (2 * lane_exp - 62)
        bound += 16 * Fraction(2) ** (beats[beat]["beat_exp"] - 88)
    bound += 3 * Fraction(2) ** (beats[3]["acc_exp"] - 88)
    return total, bound


def ulp_of(value):
    """Unit in the last place of an FP32 number in the binade of value."""
    power = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** power > value:
        power -= 1
    return Fraction(2) ** (power - 23)


def check_pair(query, desc):
    result = distance(query, desc)
    assert result >> 31 == 0
    value = fp32_decode(result)
    exact, bound = exact_and_bound(query, desc)
    if exact == 0:
        assert result == 0
        return value, exact
    ulp = ulp_of(exact)
    assert abs(value - exact) <= bound + ulp / 2, (value, exact, bound)
    assert abs(value - exact) < 3 * ulp / 4, (value, exact)
    return value, exact


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

ONE = 0x3C00


def vector(**lanes):
    elements = [0] * 64
    for name, bits in lanes.items():
        elements[int(name[1:])] = bits
    return elements


def test_identical_is_zero():
    desc = random_map(16, seed=2)[5]
    assert distance(desc, desc) == 0


def test_single_lane():
    assert distance(vector(e0=ONE), vector(e0=0x0000)) == 0x3F800000
    assert distance(vector(e63=0x4000), vector(e63=0xC000)) == 0x41800000


def test_signed_zero_and_subnormal():
    assert distance(vector(e1=0x8000), vector(e1=0x0000)) == 0
    # 2^-24 squared is 2^-48
    assert distance(vector(e2=0x0001), vector(e2=0x0000)) == (127 - 48) << 23


def test_small_element_is_kept():
    # 2^-12 * (1 + 2^-10) and 1.75 * 2^-12 against 1.0 keep every bit, and
    # the results are the exact squares rounded to FP32
    for small in (0x0C01, 0x0F00):
        exact = (1 - fp16_decode(small)) ** 2
        result = distance(vector(e0=ONE), vector(e0=small))
        assert result == distance(vector(e0=small), vector(e0=ONE))
        assert abs(fp32_decode(result) - exact) <= ulp_of(exact) / 2


def test_gap_of_four_is_exact():
    # a single-lane gap of four exponent steps, where a truncating lane
    # would drop the last bit of 0x2C01
    query = vector(e0=ONE)
    assert distance(query, vector(e0=0x2C01)) == 0x3F60F880
    assert distance(query, vector(e0=0x2C02, e1=0x2240)) == 0x3F60FAC4


def test_equal_large_lane_hides_nothing():
    # lane 0 is equal and large, but its difference is 0, so it sets no exponent
    assert distance(vector(e0=0x7BFF, e1=ONE), vector(e0=0x7BFF)) == 0x3F800000
    assert distance(vector(e0=0x7BFF, e16=ONE), vector(e0=0x7BFF)) == 0x3F800000
    assert distance(vector(e16=ONE), vector()) == 0x3F800000


def test_near_cancellation_keeps_precision():
    # 1024 against 1023.5 leaves 0.5, and 2^-8 beside it still counts
    query = vector(e0=0x6400, e1=0x1C00)
    desc = vector(e0=0x63FF)
    expected = Fraction(1, 4) + Fraction(1, 1 << 16)
    assert fp32_decode(distance(query, desc)) == expected


def test_accumulation_shift():
    # beat 1 holds a larger exponent than beat 0, so beat 0 shifts
    query = vector(e0=ONE, e16=0x6400)
    desc = vector()
    _, beats = distance(query, desc, trace=True)
    assert beats[0]["beat_exp"] == 56 and beats[1]["beat_exp"] == 76
    assert beats[1]["acc_exp"] == 76
    assert beats[1]["acc"] == ((1 << 32) >> 20) + (1 << 32)


@pytest.mark.parametrize("acc, acc_exp, expected", [
    (1, 88, 0x3F800000),
    ((1 << 24) + 1, 60, (24 + 60 + 39) << 23),             # tie, even
    ((1 << 24) + 3, 60, ((24 + 60 + 39) << 23) | 2),       # tie, odd rounds up
    ((1 << 25) - 1, 60, (25 + 60 + 39) << 23),             # carry out
    ((1 << 39) + (1 << 15) + 1, 80, ((39 + 80 + 39) << 23) | 1),
])
def test_fp32_rounding(acc, acc_exp, expected):
    assert round_to_fp32(acc, acc_exp) == expected


# ----------------------------------------------------------------------------
# Random data against the bound
# ----------------------------------------------------------------------------

def test_map_pairs_within_bound():
    descriptors = random_map(64, seed=11)
    queries = random_queries(descriptors, 16, seed=12)
    for query in queries:
        for desc in descriptors[:32]:
            check_pair(query, desc)


def test_random_bits_within_bound():
    rng = random.Random(13)

    def element():
        while True:
            bits = rng.getrandbits(16)
            if (bits >> 10) & 0x1F != 31:
                return bits

    for _ in range(300):
        check_pair([element() for _ in range(64)], [element() for _ in range(64)])


def test_accumulator_leading_one_at_bit_31_or_above():
    # The lane that sets a beat exponent keeps its leading one at bit 31 or
    # above, so the rounding never sees a nonzero accumulator below 2^31.
    rng = random.Random(16)
    pairs = [(vector(e5=0x1000), vector(e5=0x0243)), (vector(e2=0x0001), vector())]
    descriptors = random_map(64, seed=17)
    pairs += [(query, desc) for query in random_queries(descriptors, 8, seed=18)
              for desc in descriptors[:16]]
    for _ in range(200):
        width = rng.choice([3, 8, 16])
        pairs.append(([rng.getrandbits(width) for _ in range(64)],
                      [rng.getrandbits(width) for _ in range(64)]))
    for query, desc in pairs:
        _, beats = distance(query, desc, trace=True)
        for beat in beats:
            assert beat["acc"] == 0 or beat["acc"] >> 31, (query, desc)


def test_float64_agreement_on_ordinary_data():
    descriptors = random_map(32, seed=14, extremes=False)
    queries = random_queries(descriptors, 8, seed=15)
    for query in queries:
        for desc in descriptors:
            q = np.asarray(query, dtype=np.uint16).view(np.float16).astype(np.float64)
            d = np.asarray(desc, dtype=np.uint16).view(np.float16).astype(np.float64)
            expected = float(np.sum((q - d) ** 2))
            value = float(fp32_decode(distance(query, desc)))
            assert value == pytest.approx(expected, rel=1.2e-7, abs=1e-30)


def test_lane_square_error():
    # Within one unit with equal signs, less than two units below with
    # opposite signs, where both lower products are truncated (gap 14 to 20)
    from fmmodel.distance import lane_square
    rng = random.Random(19)
    pairs = [(0x4801, 0x87FF), (0x3C01, 0x87FF), (0x3C00, 0x2C01)]
    for _ in range(20000):
        pairs.append((rng.getrandbits(16) & 0xFBFF, rng.getrandbits(16) & 0xFBFF))
    for query, desc in pairs:
        square, lane_exp, _ = lane_square(query, desc)
        exact = (fp16_decode(query) - fp16_decode(desc)) ** 2 / Fraction(2) ** (2 * lane_exp - 62)
        if (query ^ desc) >> 15:
            assert 0 <= exact - square < 2, (hex(query), hex(desc))
        else:
            assert abs(exact - square) < 1, (hex(query), hex(desc))
        assert abs(exact - square) < exact / (1 << 31) or exact == square, (hex(query), hex(desc))
