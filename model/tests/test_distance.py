# ============================================================================
# test_distance.py : slice distance arithmetic
# ============================================================================
"""Distance against an exact reference within the truncation bound.

The slice truncates three times: the smaller element of a lane pair by
less than one unit of 2^(Emax-28), each lane square at alignment by less
than 2^(Eb-84), and the accumulator or beat sum at each of the three later
beats by less than 2^(Ea-84). With Dt the exact lane difference in units of
2^(Emax-28), the error of the sum before FP32 rounding is below

    sum over lanes (2*Dt + 1) * 2^(2*Emax-56) + 16 * sum over beats 2^(Eb-84)
    + 3 * 2^(Ea-84)

and the FP32 rounding adds at most 2^-24 of the result. Eb and Ea are read
from the model's trace, since they follow the leading one of each lane's
difference.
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
            difference = abs(fp16_decode(query[lane]) - fp16_decode(desc[lane]))
            total += difference * difference
            lane_exp = max(exponent(query[lane]), exponent(desc[lane]))
            units = difference / Fraction(2) ** (lane_exp - 28)
            bound += (2 * units + 1) * Fraction(2) ** (2 * lane_exp - 56)
        bound += 16 * Fraction(2) ** (beats[beat]["beat_exp"] - 84)
    bound += 3 * Fraction(2) ** (beats[3]["acc_exp"] - 84)
    return total, bound


def check_pair(query, desc):
    result = distance(query, desc)
    assert result >> 31 == 0
    value = fp32_decode(result)
    exact, bound = exact_and_bound(query, desc)
    assert abs(value - exact) <= bound + value / (1 << 24), (value, exact, bound)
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


def test_lane_truncation():
    # 2^-12 * (1 + 2^-10) loses its low bits when aligned to 1.0
    query = vector(e0=ONE)
    desc = vector(e0=0x0C01)
    difference = Fraction(8192 - 2, 8192)
    assert fp32_decode(distance(query, desc)) == difference * difference

    # 1.75 * 2^-12 keeps 3 units, not 4, whichever side holds it
    expected = round_to_fp32(((8192 - 3) ** 2) << 4, 54)
    assert distance(vector(e0=ONE), vector(e0=0x0F00)) == expected
    assert distance(vector(e0=0x0F00), vector(e0=ONE)) == expected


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
    assert beats[1]["acc"] == ((1 << 28) >> 20) + (1 << 28)


@pytest.mark.parametrize("acc, acc_exp, expected", [
    (1, 84, 0x3F800000),
    ((1 << 24) + 1, 60, (24 + 60 + 43) << 23),             # tie, even
    ((1 << 24) + 3, 60, ((24 + 60 + 43) << 23) | 2),       # tie, odd rounds up
    ((1 << 25) - 1, 60, (25 + 60 + 43) << 23),             # carry out
    ((1 << 35) + (1 << 11) + 1, 90, ((35 + 90 + 43) << 23) | 1),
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


def test_accumulator_leading_one_at_bit_28_or_above():
    # The lane that sets a beat exponent keeps its leading one at bit 28 or
    # 29, so the rounding never sees a nonzero accumulator below 2^28.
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
            assert beat["acc"] == 0 or beat["acc"] >> 28, (query, desc)


def test_float64_agreement_on_ordinary_data():
    descriptors = random_map(32, seed=14, extremes=False)
    queries = random_queries(descriptors, 8, seed=15)
    for query in queries:
        for desc in descriptors:
            q = np.asarray(query, dtype=np.uint16).view(np.float16).astype(np.float64)
            d = np.asarray(desc, dtype=np.uint16).view(np.float16).astype(np.float64)
            expected = float(np.sum((q - d) ** 2))
            value = float(fp32_decode(distance(query, desc)))
            assert value == pytest.approx(expected, rel=2e-4, abs=1e-12)
