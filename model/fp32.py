# FP32 reference arithmetic

from fractions import Fraction
import struct

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000

MIN_EXP = -126
MAX_EXP = 127


def sign_of(x):
    return (x >> 31) & 1


def exp_field(x):
    return (x >> 23) & 0xFF


def frac_field(x):
    return x & 0x7FFFFF


def is_nan(x):
    return exp_field(x) == 0xFF and frac_field(x) != 0


def is_inf(x):
    return exp_field(x) == 0xFF and frac_field(x) == 0


def is_zero(x):
    # subnormals read as zeros
    return exp_field(x) == 0


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def inf(sign):
    return NEG_INF if sign else POS_INF


def unpack(x):
    """Return (sign, m, e) with value (-1)^sign * m * 2^e for a normal word."""
    return sign_of(x), (1 << 23) | frac_field(x), exp_field(x) - 127 - 23


def round_rational(sign, num, den, exp2):
    """Round (-1)^sign * num/den * 2^exp2 (num > 0) to a word.

    The significand is rounded to 24 bits, nearest even, with an unbounded
    exponent, then the range rule flushes or saturates.
    """
    # scale so that 2^23 <= num/den < 2^24
    shift = 23 - (num.bit_length() - den.bit_length())
    if shift >= 0:
        scaled_num, scaled_den = num << shift, den
    else:
        scaled_num, scaled_den = num, den << -shift
    if scaled_num < (scaled_den << 23):
        shift += 1
        scaled_num <<= 1
    elif scaled_num >= (scaled_den << 24):
        shift -= 1
        scaled_den <<= 1
    exp2 -= shift

    # round to nearest, ties to even
    quotient, remainder = divmod(scaled_num, scaled_den)
    twice = 2 * remainder
    if twice > scaled_den or (twice == scaled_den and quotient & 1):
        quotient += 1
    if quotient == 1 << 24:
        quotient >>= 1
        exp2 += 1

    # apply the range rule
    exponent = exp2 + 23
    if exponent < MIN_EXP:
        return zero(sign)
    if exponent > MAX_EXP:
        return inf(sign)
    return (sign << 31) | ((exponent + 127) << 23) | (quotient - (1 << 23))


def fma(a, b, c, negate_product=False, negate_addend=False):
    """(-1)^np * a * b + (-1)^nc * c with a single rounding."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    product_sign = sign_of(a) ^ sign_of(b) ^ int(bool(negate_product))
    addend_sign = sign_of(c) ^ int(bool(negate_addend))

    # infinities
    if is_inf(a) or is_inf(b):
        if is_zero(a) or is_zero(b):
            return QNAN
        if is_inf(c) and addend_sign != product_sign:
            return QNAN
        return inf(product_sign)
    if is_inf(c):
        return inf(addend_sign)

    # zero operands
    product_zero = is_zero(a) or is_zero(b)
    if product_zero and is_zero(c):
        return zero(product_sign & addend_sign)
    if is_zero(c):
        _, ma, ea = unpack(a)
        _, mb, eb = unpack(b)
        return round_rational(product_sign, ma * mb, 1, ea + eb)
    if product_zero:
        return (addend_sign << 31) | (c & 0x7FFFFFFF)

    # exact sum
    _, ma, ea = unpack(a)
    _, mb, eb = unpack(b)
    _, mc, ec = unpack(c)
    mp, ep = ma * mb, ea + eb
    base = min(ep, ec)
    value_p = (mp << (ep - base)) * (-1 if product_sign else 1)
    value_c = (mc << (ec - base)) * (-1 if addend_sign else 1)
    total = value_p + value_c
    if total == 0:
        return POS_ZERO
    return round_rational(1 if total < 0 else 0, abs(total), 1, base)


def add(a, b):
    return fma(a, ONE, b)


def divide_special(a, b):
    """Special cases common to both dividers, or None for two normal words."""
    sign = sign_of(a) ^ sign_of(b)
    if is_nan(a) or is_nan(b):
        return QNAN
    if is_zero(a) and is_zero(b):
        return QNAN
    if is_inf(a) and is_inf(b):
        return QNAN
    if is_inf(a):
        return inf(sign)
    if is_inf(b):
        return zero(sign)
    if is_zero(b):
        return inf(sign)
    if is_zero(a):
        return zero(sign)
    return None


def seed(index):
    """Reciprocal seed for the top seven fraction bits of the divisor."""
    # 256 / (1 + (2i+1)/256) = 65536 / (257 + 2i), never a tie
    numerator, denominator = 65536, 257 + 2 * index
    rounded = (2 * numerator + denominator) // (2 * denominator)
    return (126 << 23) | ((rounded - 128) << 16)


SEED_TABLE = [seed(index) for index in range(128)]


def tile_divide(a, b):
    """Newton divide of the tile, bit for bit."""
    special = divide_special(a, b)
    if special is not None:
        return special
    sign = sign_of(a) ^ sign_of(b)
    exponent = exp_field(a) - exp_field(b)

    # significands in [1, 2)
    sig_a = (127 << 23) | frac_field(a)
    sig_d = (127 << 23) | frac_field(b)
    x0 = SEED_TABLE[frac_field(b) >> 16]

    # Newton steps
    e0 = fma(sig_d, x0, ONE, negate_product=True)
    x1 = fma(x0, e0, x0)
    e1 = fma(sig_d, x1, ONE, negate_product=True)
    x2 = fma(x1, e1, x1)
    q0 = fma(sig_a, x2, POS_ZERO)
    r = fma(sig_d, q0, sig_a, negate_product=True)
    q = fma(r, x2, q0)

    # scale by 2^e and apply the range rule
    if is_zero(q) or is_inf(q) or is_nan(q):
        return (sign << 31) | (q & 0x7FFFFFFF)
    _, mq, eq = unpack(q)
    return round_rational(sign, mq, 1, eq + exponent)


# Step-size divide rules of the reduction partition by revision
DIVIDE_RULES = ("A0", "B1")


def divide(a, b, rule="A0"):
    """Correctly rounded divide of the reduction partition.

    Under rule B1 a divisor that reads as zero gives +0 for every numerator
    but a NaN.
    """
    if rule not in DIVIDE_RULES:
        raise ValueError("unknown divide rule %r" % rule)
    if rule == "B1" and is_zero(b) and not is_nan(a):
        return POS_ZERO
    special = divide_special(a, b)
    if special is not None:
        return special
    sign = sign_of(a) ^ sign_of(b)
    _, ma, ea = unpack(a)
    _, mb, eb = unpack(b)
    return round_rational(sign, ma, mb, ea - eb)


def from_fraction(value):
    value = Fraction(value)
    if value == 0:
        return POS_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    return round_rational(sign, value.numerator, value.denominator, 0)


def from_float(value):
    """Round a Python float to a word under the cluster's rules."""
    if value != value:
        return QNAN
    if value in (float("inf"), float("-inf")):
        return inf(1 if value < 0 else 0)
    if value == 0:
        return NEG_ZERO if struct.pack(">d", value)[0] & 0x80 else POS_ZERO
    return from_fraction(Fraction(value))


def to_float(x):
    """Exact value of a word as a Python float (subnormals read as zero)."""
    if is_zero(x):
        return -0.0 if sign_of(x) else 0.0
    return struct.unpack(">f", struct.pack(">I", x & 0xFFFFFFFF))[0]


def to_fraction(x):
    if is_nan(x) or is_inf(x):
        raise ValueError("not finite: %08x" % x)
    if is_zero(x):
        return Fraction(0)
    sign, m, e = unpack(x)
    value = Fraction(m) * Fraction(2) ** e
    return -value if sign else value
