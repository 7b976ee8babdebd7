# ============================================================================
# distance.py : squared L2 distance as the slice computes it
# ============================================================================

ELEMENTS = 64
LANES = 16
BEATS = ELEMENTS // LANES


def decode_element(bits):
    """Sign, 11-bit significand s and exponent E, value s * 2^(E-25)."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    significand = ((1 if exponent else 0) << 10) | fraction
    return sign, significand, max(exponent, 1)


def _shift_right(value, amount, width):
    if amount >= width:
        return 0
    return value >> amount


def _scale(value, amount):
    """value * 2^amount, truncated toward zero for a negative amount."""
    return value << amount if amount >= 0 else value >> -amount


def lane_difference(query_bits, desc_bits):
    """15-bit coarse difference D at exponent Emax, which places the top exponent."""
    query_sign, query_sig, query_exp = decode_element(query_bits)
    desc_sign, desc_sig, desc_exp = decode_element(desc_bits)
    max_exp = max(query_exp, desc_exp)
    query_mag = _shift_right(query_sig << 3, max_exp - query_exp, 14)
    desc_mag = _shift_right(desc_sig << 3, max_exp - desc_exp, 14)
    query_value = -query_mag if query_sign else query_mag
    desc_value = -desc_mag if desc_sign else desc_mag
    return abs(query_value - desc_value), max_exp


def lane_square(query_bits, desc_bits):
    """Square P, its Emax and the lane top exponent T."""
    difference, max_exp = lane_difference(query_bits, desc_bits)
    query_sign, query_sig, query_exp = decode_element(query_bits)
    desc_sign, desc_sig, desc_exp = decode_element(desc_bits)
    if query_exp >= desc_exp:
        large, small = query_sig, desc_sig
    else:
        large, small = desc_sig, query_sig
    gap = abs(query_exp - desc_exp)
    cross = _scale(large * small, 13 - gap)
    square = (large * large << 12) + (cross if query_sign != desc_sign else -cross) \
        + _scale(small * small, 12 - 2 * gap)
    assert 0 <= square < 1 << 36
    if difference == 0:
        assert square == 0
        return 0, max_exp, 2
    lead = difference.bit_length() - 1
    assert square < 1 << (2 * lead + 8)
    return square, max_exp, 2 * max_exp + 2 * lead


def beat_sum(query_beat, desc_beat):
    """Tree sum S and beat exponent Eb of 16 lanes."""
    lanes = [lane_square(q, d) for q, d in zip(query_beat, desc_beat)]
    beat_exp = max(top for _, _, top in lanes)
    total = 0
    for square, max_exp, _ in lanes:
        if square == 0:
            continue
        aligned = _shift_right(square << 26, beat_exp - 2 * max_exp, 62)
        assert aligned < 1 << 34
        total += aligned
    assert total < 1 << 38
    return total, beat_exp


def round_to_fp32(acc, acc_exp):
    """FP32 bits of acc * 2^(acc_exp-88), nearest even."""
    if acc == 0:
        return 0
    lead = acc.bit_length() - 1
    exponent = lead + acc_exp + 39
    if lead <= 23:
        fraction = (acc << (23 - lead)) & 0x7FFFFF
        return (exponent << 23) | fraction
    shift = lead - 23
    mantissa = acc >> shift
    remainder = acc & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    return (exponent << 23) | (mantissa & 0x7FFFFF)


def distance(query_bits, desc_bits, trace=False):
    """FP32 bits of the squared distance of two 64-element FP16 vectors.

    With trace set, also returns one dict per beat holding S, Eb and the
    accumulator after that beat.
    """
    if len(query_bits) != ELEMENTS or len(desc_bits) != ELEMENTS:
        raise ValueError("descriptors have 64 elements")
    acc = 0
    acc_exp = 0
    beats = []
    for beat in range(BEATS):
        lo = beat * LANES
        total, beat_exp = beat_sum(query_bits[lo:lo + LANES], desc_bits[lo:lo + LANES])
        if beat == 0:
            acc = total
            acc_exp = beat_exp
        elif beat_exp > acc_exp:
            acc = _shift_right(acc, beat_exp - acc_exp, 40) + total
            acc_exp = beat_exp
        else:
            acc = acc + _shift_right(total, acc_exp - beat_exp, 40)
        assert acc < 1 << 40
        beats.append({"sum": total, "beat_exp": beat_exp, "acc": acc, "acc_exp": acc_exp})
    result = round_to_fp32(acc, acc_exp)
    if trace:
        return result, beats
    return result
