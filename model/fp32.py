"""FP32 operations of the block, on 32-bit patterns, in exact integer arithmetic."""

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

ZERO = "zero"
NORMAL = "normal"
INFINITE = "infinite"
NAN = "nan"


def decode(bits):
    """Return (class, sign, significand, exponent), the value being significand * 2^exponent."""
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if biased == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0

    # Denormals read as zero of the same sign
    if biased == 0:
        return ZERO, sign, 0, 0

    return NORMAL, sign, fraction | 0x800000, biased - 150


def signed_zero(sign):
    return sign << 31


def signed_infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def round_exact(sign, numerator, denominator):
    """Round the exact magnitude numerator / denominator (> 0) to FP32 by the block's rules."""
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    if below:
        exponent -= 1

    # Significand in [2^23, 2^24) with its remainder
    shift = 23 - exponent
    if shift >= 0:
        significand, remainder = divmod(numerator << shift, denominator)
        divisor = denominator
    else:
        divisor = denominator << -shift
        significand, remainder = divmod(numerator, divisor)

    # Nearest, ties to even
    if 2 * remainder > divisor or (2 * remainder == divisor and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    # Overflow, and flush after rounding
    if exponent > 127:
        return signed_infinity(sign)
    if exponent < -126:
        return signed_zero(sign)

    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def round_scaled(value, exponent):
    """Round the exact nonzero value * 2^exponent, value a signed integer."""
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if exponent >= 0:
        return round_exact(sign, magnitude << exponent, 1)
    return round_exact(sign, magnitude, 1 << -exponent)


def fmul(a, b):
    class_a, sign_a, significand_a, exponent_a = decode(a)
    class_b, sign_b, significand_b, exponent_b = decode(b)
    sign = sign_a ^ sign_b

    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN
    if (class_a, class_b) in ((ZERO, INFINITE), (INFINITE, ZERO)):
        return CANONICAL_NAN
    if class_a == INFINITE or class_b == INFINITE:
        return signed_infinity(sign)
    if class_a == ZERO or class_b == ZERO:
        return signed_zero(sign)

    product = significand_a * significand_b
    if sign:
        product = -product
    return round_scaled(product, exponent_a + exponent_b)


def fadd(a, b):
    class_a, sign_a, significand_a, exponent_a = decode(a)
    class_b, sign_b, significand_b, exponent_b = decode(b)

    if class_a == NAN or class_b == NAN:
        return CANONICAL_NAN
    if class_a == INFINITE and class_b == INFINITE:
        return signed_infinity(sign_a) if sign_a == sign_b else CANONICAL_NAN
    if class_a == INFINITE:
        return signed_infinity(sign_a)
    if class_b == INFINITE:
        return signed_infinity(sign_b)

    # Zero operands
    if class_a == ZERO and class_b == ZERO:
        return signed_zero(sign_a & sign_b)
    if class_a == ZERO:
        return b
    if class_b == ZERO:
        return a

    # Exact sum on the finer exponent
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return round_scaled(total, exponent)


def frcp(a):
    class_a, sign, significand, exponent = decode(a)

    if class_a == NAN:
        return CANONICAL_NAN
    if class_a == ZERO:
        return signed_infinity(sign)
    if class_a == INFINITE:
        return signed_zero(sign)

    # 1 / (significand * 2^exponent)
    if exponent <= 0:
        return round_exact(sign, 1 << -exponent, significand)
    return round_exact(sign, 1, significand << exponent)


def negate(a):
    return a ^ SIGN_BIT


def from_fraction(numerator, denominator):
    """FP32 of the exact fraction, rounded by the block's rules (used for positions, which are exact)."""
    if numerator == 0:
        return 0
    sign = 1 if (numerator < 0) != (denominator < 0) else 0
    return round_exact(sign, abs(numerator), abs(denominator))
