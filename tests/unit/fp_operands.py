import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import fp32  # noqa: E402


def pattern(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def short_frac(rng):
    """Fraction with few significant bits, so sums and products land on ties."""
    bits = rng.randint(0, 6)
    return (rng.getrandbits(bits) << (23 - bits)) if bits else 0


def operand(rng):
    """One operand from a mix of classes."""
    sign = rng.getrandbits(1)
    kind = rng.random()
    if kind < 0.04:
        return pattern(sign, 0, 0)
    if kind < 0.07:
        return pattern(sign, 0, rng.getrandbits(23) | 1)
    if kind < 0.09:
        return pattern(sign, 255, 0)
    if kind < 0.11:
        return pattern(sign, 255, rng.getrandbits(23) | 1)
    if kind < 0.14:
        return pattern(sign, rng.choice((1, 2, 3, 125, 126, 127, 128, 252, 253, 254)), rng.getrandbits(23))
    if kind < 0.17:
        return pattern(sign, rng.choice((1, 254)), rng.choice((0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000)))
    if kind < 0.30:
        return pattern(sign, rng.randint(100, 154), short_frac(rng))
    if kind < 0.40:
        return pattern(sign, rng.randint(1, 254), rng.choice((0, 0x7FFFFF, 1)))
    if kind < 0.55:
        return pattern(sign, rng.randint(110, 144), rng.getrandbits(23))
    return pattern(sign, rng.randint(1, 254), rng.getrandbits(23))


def nudge(rng, x):
    """x moved by a few units in the last place, keeping its sign."""
    step = rng.randint(-3, 3)
    mag = (x & 0x7FFFFFFF) + step
    if mag < 0x00800000 or mag >= 0x7F800000:
        return x
    return (x & 0x80000000) | mag


def add_pair(rng):
    a = operand(rng)
    kind = rng.random()
    if kind < 0.25:
        # near or exact cancellation
        b = fp32.neg(nudge(rng, a))
    elif kind < 0.40:
        # exponents a few apart, short fractions, so ties appear
        ea = (a >> 23) & 0xFF
        eb = min(254, max(1, ea + rng.randint(-26, 26)))
        b = pattern(rng.getrandbits(1), eb, short_frac(rng) if rng.random() < 0.5 else rng.getrandbits(23))
    else:
        b = operand(rng)
    return (a, b) if rng.random() < 0.5 else (b, a)


def mul_pair(rng):
    a = operand(rng)
    kind = rng.random()
    if kind < 0.2:
        # product near the underflow threshold
        ea = (a >> 23) & 0xFF
        eb = min(254, max(1, 127 - 126 - (ea - 127) + rng.randint(-2, 2)))
        b = pattern(rng.getrandbits(1), eb, rng.getrandbits(23))
    elif kind < 0.35:
        # product near the overflow threshold
        ea = (a >> 23) & 0xFF
        eb = min(254, max(1, 127 + 127 - (ea - 127) + rng.randint(-2, 1)))
        b = pattern(rng.getrandbits(1), eb, rng.getrandbits(23))
    elif kind < 0.5:
        b = pattern(rng.getrandbits(1), rng.randint(100, 154), short_frac(rng))
    else:
        b = operand(rng)
    return a, b


def fma_triple(rng):
    a, b = mul_pair(rng) if rng.random() < 0.5 else (operand(rng), operand(rng))
    kind = rng.random()
    product = fp32.mul(a, b)
    if kind < 0.2 and product & 0x7F800000 not in (0, 0x7F800000):
        # massive cancellation against the rounded product
        c = fp32.neg(nudge(rng, product))
    elif kind < 0.3 and product & 0x7F800000 not in (0, 0x7F800000):
        # addend near the product, same or opposite sign
        ep = (product >> 23) & 0xFF
        ec = min(254, max(1, ep + rng.randint(-30, 30)))
        c = pattern(rng.getrandbits(1), ec, rng.getrandbits(23))
    elif kind < 0.4:
        # product underflows while the sum may not
        ea = (a >> 23) & 0xFF
        eb = min(254, max(1, 127 - 130 - (ea - 127) + rng.randint(-6, 3)))
        b = pattern(rng.getrandbits(1), eb, rng.getrandbits(23))
        c = pattern(rng.getrandbits(1), rng.randint(1, 4), rng.getrandbits(23))
    elif kind < 0.45:
        c = fp32.MINUS_ZERO
    elif kind < 0.5:
        b = fp32.ONE
        c = operand(rng)
    else:
        c = operand(rng)
    return a, b, c


def div_pair(rng):
    a = operand(rng)
    kind = rng.random()
    if kind < 0.15:
        b = nudge(rng, a)
    elif kind < 0.3:
        # quotient near the underflow or overflow threshold
        ea = (a >> 23) & 0xFF
        target = rng.choice((-126, -127, 127, 128))
        eb = min(254, max(1, ea - target + rng.randint(-1, 1)))
        b = pattern(rng.getrandbits(1), eb, rng.getrandbits(23))
    elif kind < 0.45:
        b = pattern(rng.getrandbits(1), rng.randint(100, 154), short_frac(rng))
    else:
        b = operand(rng)
    return a, b


def sqrt_operand(rng):
    a = operand(rng)
    if rng.random() < 0.7:
        a &= 0x7FFFFFFF
    if rng.random() < 0.15:
        # exact squares and their neighbours
        root = pattern(0, rng.randint(64, 190), short_frac(rng))
        a = nudge(rng, fp32.mul(root, root))
    return a


def reflector_triple(rng):
    """alpha, sigma and alpha_sq as the engine would present them."""
    alpha = operand(rng)
    kind = rng.random()
    if kind < 0.15:
        sigma = pattern(rng.getrandbits(1), 0, 0 if rng.random() < 0.7 else rng.getrandbits(23))
    elif kind < 0.25:
        sigma = pattern(0, rng.choice((253, 254)), rng.getrandbits(23))
    elif kind < 0.35:
        sigma = operand(rng)
    else:
        sigma = pattern(0, rng.randint(60, 190), rng.getrandbits(23))
    if rng.random() < 0.2:
        alpha = pattern(rng.getrandbits(1), 0, 0)
    alpha_sq = fp32.mul(alpha, alpha) if rng.random() < 0.95 else operand(rng)
    return alpha, sigma, alpha_sq


def randomizer(seed):
    return random.Random(seed)
