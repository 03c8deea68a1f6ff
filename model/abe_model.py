"""Bit-exact reference model of the Pediment-ABE arithmetic and output stream.

Values are passed as integer bit patterns: FP32 as 32-bit and BF16 as 16-bit
unsigned integers. Exact results are formed as fractions and rounded once,
as the specification's Numerics section defines.
"""

from fractions import Fraction

from exp2_table import TABLE

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0

FP32 = (8, 23)
BF16 = (8, 7)


# decode with flush

def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return sign, "nan", None
        return sign, "inf", None
    if exponent == 0:
        return sign, "zero", Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return sign, "num", value


def _encode(sign, exponent_field, fraction, fmt):
    exp_bits, frac_bits = fmt
    return (sign << (exp_bits + frac_bits)) | (exponent_field << frac_bits) | fraction


def zero(sign, fmt=FP32):
    return _encode(sign, 0, 0, fmt)


def inf(sign, fmt=FP32):
    return _encode(sign, 0xFF, 0, fmt)


def nan(fmt=FP32):
    return FP32_NAN if fmt == FP32 else BF16_NAN


def round_value(sign, magnitude, fmt=FP32):
    """Round an exact nonzero magnitude once, then flush or overflow."""
    if magnitude == 0:
        return zero(sign, fmt)
    precision = fmt[1] + 1
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - (precision - 1))
    whole = scaled.numerator // scaled.denominator
    remainder = scaled - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole == 1 << precision:
        whole >>= 1
        exponent += 1
    if exponent < -126:
        return zero(sign, fmt)
    if exponent > 127:
        return inf(sign, fmt)
    return _encode(sign, exponent + 127, whole - (1 << (precision - 1)), fmt)


# add and subtract

def fp_add(a, b):
    sign_a, kind_a, value_a = decode(a)
    sign_b, kind_b, value_b = decode(b)
    if kind_a == "nan" or kind_b == "nan":
        return FP32_NAN
    if kind_a == "inf" and kind_b == "inf":
        return inf(sign_a) if sign_a == sign_b else FP32_NAN
    if kind_a == "inf":
        return inf(sign_a)
    if kind_b == "inf":
        return inf(sign_b)
    exact = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if exact == 0:
        both_negative_zero = (kind_a == "zero" and kind_b == "zero" and sign_a and sign_b)
        return zero(1 if both_negative_zero else 0)
    return round_value(1 if exact < 0 else 0, abs(exact))


def fp_neg(a):
    return a ^ 0x80000000


def fp_sub(a, b):
    if decode(b)[1] == "nan":
        return FP32_NAN
    return fp_add(a, fp_neg(b))


# multiply

def _fp_mul(a, b, fmt):
    sign_a, kind_a, value_a = decode(a)
    sign_b, kind_b, value_b = decode(b)
    sign = sign_a ^ sign_b
    if kind_a == "nan" or kind_b == "nan":
        return nan(fmt)
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return nan(fmt)
    if kind_a == "inf" or kind_b == "inf":
        return inf(sign, fmt)
    if kind_a == "zero" or kind_b == "zero":
        return zero(sign, fmt)
    return round_value(sign, value_a * value_b, fmt)


def fp_mul_fp32(a, b):
    return _fp_mul(a, b, FP32)


def fp_mul_bf16(a, b):
    return _fp_mul(a, b, BF16)


# exp2 by table and interpolation

def exp2(x):
    sign, kind, value = decode(x)
    if kind == "nan":
        return FP32_NAN
    if kind == "inf":
        return zero(0) if sign else inf(0)
    signed = -value if sign else value
    if signed >= 128:
        return inf(0)
    if signed < -126:
        return zero(0)
    scaled = signed * (1 << 23)
    fixed = scaled.numerator // scaled.denominator
    whole = fixed >> 23
    fraction = fixed - (whole << 23)
    index = fraction >> 17
    rest = fraction & 0x1FFFF
    mantissa = TABLE[index] + (((TABLE[index + 1] - TABLE[index]) * rest) >> 17)
    return _encode(0, whole + 127, mantissa - (1 << 23), FP32)


# lane and sink unit

def lane(s, l, dp, d):
    """dS of one key column, as BF16 bits."""
    p = exp2(fp_sub(s, l))
    y = fp_sub(dp, d)
    return fp_mul_bf16(p, y)


def sink_term(s, l, d):
    return fp_neg(fp_mul_fp32(exp2(fp_sub(s, l)), d))


def sink_update(s, l, d, g):
    """New sink-gradient partial after one flagged row."""
    return fp_add(g, sink_term(s, l, d))


def beat(scores, dps, l, d):
    """The 16 dS of one beat, column c at index c."""
    return [lane(s, l, dp, d) for s, dp in zip(scores, dps)]


def output_stream(beats, stats):
    """dS beats in arrival order.

    beats: list of (tag, scores, dps); stats: dict tag -> (l, d) valid when
    the beat is computed. The engine returns beats in the order they arrived,
    whatever the credit pattern, so the stream is the list of results.
    """
    stream = []
    for tag, scores, dps in beats:
        l, d = stats[tag]
        stream.append(beat(scores, dps, l, d))
    return stream


def pack_beat(results):
    """256-bit mc_out_data with column c at bits 16c."""
    word = 0
    for column, value in enumerate(results):
        word |= value << (16 * column)
    return word


# credit link and STATUS

CREDIT_MAX = 1023


def credit_edge(count, overflow, pulse, beats):
    """Credit count and sticky overflow bit after one counting edge.

    pulse is 1 for a credit counted at this edge (mc_out_credit high at the
    edge before) and beats is the number of beats issued at it, 0 to 2. A
    pulse that would take the count past CREDIT_MAX is dropped and sets the
    bit. Only a core reset clears the bit, and it gives (0, 0).
    """
    if beats > count:
        raise ValueError(f"{beats} beats issued against {count} credits")
    drop = pulse and count == CREDIT_MAX and beats == 0
    accepted = 0 if drop else pulse
    return count + accepted - beats, 1 if (overflow or drop) else 0


def status_word(core_ready, overflow):
    """STATUS as read over APB, from the two bits as seen in apb_clk."""
    return (overflow << 1) | core_ready
