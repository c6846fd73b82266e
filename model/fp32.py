import math
import struct

QNAN = 0x7FC00000
PLUS_INF = 0x7F800000
MINUS_ONE = 0xBF800000
ONE = 0x3F800000
MINUS_ZERO = 0x80000000

_SIGN = 0x80000000
_MAG = 0x7FFFFFFF
_FRAC = 0x007FFFFF
_HIDDEN = 0x00800000


def _pack(sign, mant, exp, sticky=0):
    """Round sign * (mant + sticky fraction) * 2**exp to a binary32 pattern.

    The significand is rounded to 24 bits to nearest even with an unbounded
    exponent. A rounded magnitude below 2**-126 gives a zero of the given
    sign, one of 2**128 or more an infinity. A nonzero sticky stands for a
    nonzero remainder below the last bit of mant, which then needs at least
    25 bits.
    """
    n = mant.bit_length()
    if n > 24:
        shift = n - 24
        kept = mant >> shift
        rest = mant & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (kept & 1))):
            kept += 1
            if kept == 0x1000000:
                kept = 0x800000
                shift += 1
        exp += shift
    else:
        kept = mant << (24 - n)
        exp -= 24 - n
    biased = exp + 150
    if biased < 1:
        return sign
    if biased > 254:
        return sign | PLUS_INF
    return sign | (biased << 23) | (kept & _FRAC)


def flush(a):
    """Subnormal to zero of the same sign, anything else unchanged."""
    if a & 0x7F800000 == 0:
        return a & _SIGN
    return a


def neg(a):
    """Sign flip of the pattern, NaNs included."""
    return a ^ _SIGN


def fma(a, b, c):
    """round(a * b + c) with a single rounding."""
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    exp_c = (c >> 23) & 0xFF
    if (exp_a == 255 and a & _FRAC) or (exp_b == 255 and b & _FRAC) or (exp_c == 255 and c & _FRAC):
        return QNAN
    sign_p = (a ^ b) & _SIGN
    sign_c = c & _SIGN

    # infinities
    if exp_a == 255 or exp_b == 255:
        if exp_a == 0 or exp_b == 0:
            return QNAN
        if exp_c == 255 and sign_c != sign_p:
            return QNAN
        return sign_p | PLUS_INF
    if exp_c == 255:
        return c

    # zero product
    if exp_a == 0 or exp_b == 0:
        if exp_c == 0:
            return sign_p & sign_c
        return c

    # exact sum of product and addend
    mant_p = ((a & _FRAC) | _HIDDEN) * ((b & _FRAC) | _HIDDEN)
    scale_p = exp_a + exp_b - 300
    if exp_c == 0:
        return _pack(sign_p, mant_p, scale_p)
    mant_c = (c & _FRAC) | _HIDDEN
    scale_c = exp_c - 150
    if scale_p >= scale_c:
        mant_p <<= scale_p - scale_c
        scale = scale_c
    else:
        mant_c <<= scale_c - scale_p
        scale = scale_p
    if sign_p == sign_c:
        return _pack(sign_p, mant_p + mant_c, scale)
    if mant_p > mant_c:
        return _pack(sign_p, mant_p - mant_c, scale)
    if mant_c > mant_p:
        return _pack(sign_c, mant_c - mant_p, scale)
    return 0


def add(a, b):
    """a + b, equal to fma(a, 1.0, b)."""
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    if exp_a == 255 or exp_b == 255:
        if (exp_a == 255 and a & _FRAC) or (exp_b == 255 and b & _FRAC):
            return QNAN
        if exp_a == 255 and exp_b == 255:
            return a if (a ^ b) & _SIGN == 0 else QNAN
        return a if exp_a == 255 else b
    sign_a = a & _SIGN
    sign_b = b & _SIGN
    if exp_a == 0:
        if exp_b == 0:
            return sign_a & sign_b
        return b
    if exp_b == 0:
        return a

    # exact sum of two normal operands
    mant_a = (a & _FRAC) | _HIDDEN
    mant_b = (b & _FRAC) | _HIDDEN
    if exp_a >= exp_b:
        mant_a <<= exp_a - exp_b
        scale = exp_b - 150
    else:
        mant_b <<= exp_b - exp_a
        scale = exp_a - 150
    if sign_a == sign_b:
        return _pack(sign_a, mant_a + mant_b, scale)
    if mant_a > mant_b:
        return _pack(sign_a, mant_a - mant_b, scale)
    if mant_b > mant_a:
        return _pack(sign_b, mant_b - mant_a, scale)
    return 0


def sub(a, b):
    """a - b as a + neg(b)."""
    return add(a, b ^ _SIGN)


def mul(a, b):
    """a * b, equal to fma(a, b, -0)."""
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    sign = (a ^ b) & _SIGN
    if exp_a == 255 or exp_b == 255:
        if (exp_a == 255 and a & _FRAC) or (exp_b == 255 and b & _FRAC) or exp_a == 0 or exp_b == 0:
            return QNAN
        return sign | PLUS_INF
    if exp_a == 0 or exp_b == 0:
        return sign
    mant_p = ((a & _FRAC) | _HIDDEN) * ((b & _FRAC) | _HIDDEN)
    return _pack(sign, mant_p, exp_a + exp_b - 300)


def div(a, b):
    """a / b, correctly rounded."""
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    if (exp_a == 255 and a & _FRAC) or (exp_b == 255 and b & _FRAC):
        return QNAN
    sign = (a ^ b) & _SIGN
    if exp_a == 255:
        return QNAN if exp_b == 255 else sign | PLUS_INF
    if exp_b == 255:
        return sign
    if exp_b == 0:
        return QNAN if exp_a == 0 else sign | PLUS_INF
    if exp_a == 0:
        return sign

    # quotient with at least 26 bits and a sticky remainder
    mant_a = (a & _FRAC) | _HIDDEN
    mant_b = (b & _FRAC) | _HIDDEN
    quotient, remainder = divmod(mant_a << 26, mant_b)
    return _pack(sign, quotient, exp_a - exp_b - 26, 1 if remainder else 0)


def sqrt(a):
    """Square root, correctly rounded."""
    exp_a = (a >> 23) & 0xFF
    if exp_a == 0:
        return a & _SIGN
    if a & _SIGN or (exp_a == 255 and a & _FRAC):
        return QNAN
    if exp_a == 255:
        return a

    # radicand with an even exponent and 52 or 53 bits
    radicand = (a & _FRAC) | _HIDDEN
    exp = exp_a - 150
    if exp & 1:
        radicand <<= 1
        exp -= 1
    radicand <<= 28
    exp -= 28
    root = math.isqrt(radicand)
    return _pack(0, root, exp // 2, 1 if root * root != radicand else 0)


def reflector(alpha, sigma, alpha_sq):
    """Householder reflector as the scalar unit generates it.

    Returns (beta, tau, scale, overflow). A zero sigma (after flushing)
    leaves the column as it is. Otherwise norm = sqrt(alpha_sq + sigma),
    beta = -copysign(norm, alpha), d = beta - alpha, tau = d / beta and
    scale = -1 / d. A NaN norm gives the quiet NaN as beta.
    """
    if sigma & 0x7F800000 == 0:
        return alpha, 0, ONE, 0
    norm2 = add(alpha_sq, sigma)
    overflow = 1 if norm2 == PLUS_INF else 0
    norm = sqrt(norm2)
    if norm == QNAN:
        beta = QNAN
    else:
        beta = (norm & _MAG) | (~alpha & _SIGN)
    difference = add(beta, alpha ^ _SIGN)
    tau = div(difference, beta)
    scale = div(MINUS_ONE, difference)
    return beta, tau, scale, overflow


def to_float(bits):
    """Pattern to a Python float (exact)."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def from_float(x):
    """Nearest binary32 pattern to a Python float, with the same flush and
    overflow rules as the arithmetic. NaN gives the quiet NaN."""
    if math.isnan(x):
        return QNAN
    sign = _SIGN if math.copysign(1.0, x) < 0 else 0
    if math.isinf(x):
        return sign | PLUS_INF
    if x == 0:
        return sign
    frac, exp = math.frexp(abs(x))
    return _pack(sign, int(frac * (1 << 53)), exp - 53)
