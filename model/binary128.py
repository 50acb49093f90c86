# Binary128 arithmetic

from fractions import Fraction

from .seed_table import SEED_TABLE

BIAS = 16383
FRACTION_BITS = 112
EXPONENT_MAX = 0x7FFF
SIGNIFICAND_BITS = FRACTION_BITS + 1
FRACTION_MASK = (1 << FRACTION_BITS) - 1
HIDDEN_BIT = 1 << FRACTION_BITS
SIGN_BIT = 1 << 127
MASK = (1 << 128) - 1

CANONICAL_NAN = 0x7FFF8000_00000000_00000000_00000000
POSITIVE_ZERO = 0
NEGATIVE_ZERO = SIGN_BIT
POSITIVE_INFINITY = EXPONENT_MAX << FRACTION_BITS
NEGATIVE_INFINITY = SIGN_BIT | POSITIVE_INFINITY
ONE = BIAS << FRACTION_BITS
MIN_NORMAL = 1 << FRACTION_BITS
MAX_FINITE = ((EXPONENT_MAX - 1) << FRACTION_BITS) | FRACTION_MASK

ZERO = "zero"
NORMAL = "normal"
INFINITY = "infinity"
NAN = "nan"


def pack(sign, exponent, fraction):
    return (sign << 127) | (exponent << FRACTION_BITS) | fraction


def unpack(x):
    return (x >> 127) & 1, (x >> FRACTION_BITS) & EXPONENT_MAX, x & FRACTION_MASK


def classify(x):
    """Class of an input as the arithmetic sees it (subnormals are zeros)."""
    _, exponent, fraction = unpack(x)
    if exponent == 0:
        return ZERO
    if exponent == EXPONENT_MAX:
        return NAN if fraction else INFINITY
    return NORMAL


def is_nan(x):
    return classify(x) == NAN


def sign_of(x):
    return (x >> 127) & 1


def signed_zero(sign):
    return sign << 127


def signed_infinity(sign):
    return (sign << 127) | POSITIVE_INFINITY


def _round_increment(lsb, round_bit, sticky):
    return round_bit and (sticky or lsb)


def round_pack(sign, magnitude, exponent):
    """Round sign * magnitude * 2**exponent (magnitude > 0) to a result pattern."""
    width = magnitude.bit_length()

    # Round to 113 bits with the exponent unbounded
    if width > SIGNIFICAND_BITS:
        shift = width - SIGNIFICAND_BITS
        kept = magnitude >> shift
        round_bit = (magnitude >> (shift - 1)) & 1
        sticky = (magnitude & ((1 << (shift - 1)) - 1)) != 0
        if _round_increment(kept & 1, round_bit, sticky):
            kept += 1
        exponent += shift
        if kept >> SIGNIFICAND_BITS:
            kept >>= 1
            exponent += 1
    else:
        kept = magnitude << (SIGNIFICAND_BITS - width)
        exponent -= SIGNIFICAND_BITS - width

    # Overflow, then flush below the smallest normal
    biased = exponent + FRACTION_BITS + BIAS
    if biased >= EXPONENT_MAX:
        return signed_infinity(sign)
    if biased < 1:
        return signed_zero(sign)
    return pack(sign, biased, kept & FRACTION_MASK)


def _finite_parts(x):
    """Significand and power of two of a normal input."""
    _, exponent, fraction = unpack(x)
    return fraction | HIDDEN_BIT, exponent - BIAS - FRACTION_BITS


def add(a, b):
    class_a = classify(a)
    class_b = classify(b)
    sign_a = sign_of(a)
    sign_b = sign_of(b)

    # Special operands
    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN
    if class_a == INFINITY and class_b == INFINITY:
        return signed_infinity(sign_a) if sign_a == sign_b else CANONICAL_NAN
    if class_a == INFINITY:
        return signed_infinity(sign_a)
    if class_b == INFINITY:
        return signed_infinity(sign_b)
    if class_a == ZERO and class_b == ZERO:
        return signed_zero(sign_a) if sign_a == sign_b else POSITIVE_ZERO
    if class_a == ZERO:
        return b
    if class_b == ZERO:
        return a

    # Exact sum on the smaller exponent
    significand_a, exponent_a = _finite_parts(a)
    significand_b, exponent_b = _finite_parts(b)
    exponent = min(exponent_a, exponent_b)
    total = (-1) ** sign_a * (significand_a << (exponent_a - exponent))
    total += (-1) ** sign_b * (significand_b << (exponent_b - exponent))
    if total == 0:
        return POSITIVE_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), exponent)


def sub(a, b):
    return add(a, b ^ SIGN_BIT)


def mul(a, b):
    class_a = classify(a)
    class_b = classify(b)
    sign = sign_of(a) ^ sign_of(b)

    # Special operands
    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN
    if INFINITY in (class_a, class_b):
        if ZERO in (class_a, class_b):
            return CANONICAL_NAN
        return signed_infinity(sign)
    if ZERO in (class_a, class_b):
        return signed_zero(sign)

    # Exact product
    significand_a, exponent_a = _finite_parts(a)
    significand_b, exponent_b = _finite_parts(b)
    return round_pack(sign, significand_a * significand_b, exponent_a + exponent_b)


def move(a):
    return a & MASK


def rsqrt_seed(x):
    category = classify(x)
    sign = sign_of(x)

    # Special operands
    if category == NAN:
        return CANONICAL_NAN
    if category == ZERO:
        return signed_infinity(sign)
    if sign:
        return CANONICAL_NAN
    if category == INFINITY:
        return POSITIVE_ZERO

    # Table seed
    _, exponent, fraction = unpack(x)
    unbiased = exponent - BIAS
    parity = unbiased % 2
    half = (unbiased - parity) // 2
    index = 128 * parity + (fraction >> 105)
    return pack(0, BIAS - 1 - half, SEED_TABLE[index] << 104)


def to_fraction(x):
    """Exact value of a finite input, subnormals flushed."""
    category = classify(x)
    if category == ZERO:
        return Fraction(0)
    if category != NORMAL:
        raise ValueError("not a finite value: %032x" % x)
    significand, exponent = _finite_parts(x)
    value = Fraction(significand) * Fraction(2) ** exponent
    return -value if sign_of(x) else value


def from_fraction(value):
    """Pattern of a rational value under the result rules (exact zero gives +0)."""
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)

    # Scale to an integer with at least two bits below the rounding point
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - SIGNIFICAND_BITS - 2
    scaled = value / Fraction(2) ** exponent
    magnitude = scaled.numerator // scaled.denominator
    if magnitude * scaled.denominator != scaled.numerator:
        magnitude = (magnitude << 1) | 1
        exponent -= 1
    return round_pack(sign, magnitude, exponent)


def from_float(value):
    return from_fraction(Fraction(value))


def to_float(x):
    category = classify(x)
    if category == NAN:
        return float("nan")
    if category == INFINITY:
        return float("-inf") if sign_of(x) else float("inf")
    if category == ZERO:
        return -0.0 if sign_of(x) else 0.0
    return float(to_fraction(x))


def to_hex(x):
    return "%032x" % x
