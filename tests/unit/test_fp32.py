import argparse
import math
import os
import sys
import time
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import fp32  # noqa: E402
import fp_operands as ops  # noqa: E402

MIN_NORMAL = Fraction(1, 1 << 126)
OVERFLOW = Fraction(1 << 128)


# REFERENCE ROUNDING
def exact_value(bits):
    """Flushed operand as a Fraction, or a float for infinities and NaNs."""
    exp = (bits >> 23) & 0xFF
    sign = -1 if bits >> 31 else 1
    if exp == 255:
        return sign * math.inf if bits & 0x7FFFFF == 0 else math.nan
    if exp == 0:
        return Fraction(0)
    return sign * Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exp - 150)


def round_fraction(value):
    """Nonzero exact value to a pattern by the flush and overflow rules."""
    sign = 0x80000000 if value < 0 else 0
    mag = abs(value)
    exp = mag.numerator.bit_length() - mag.denominator.bit_length()
    while mag >= Fraction(2) ** (exp + 1):
        exp += 1
    while mag < Fraction(2) ** exp:
        exp -= 1
    scaled = mag / Fraction(2) ** (exp - 23)
    q = scaled.numerator // scaled.denominator
    rest = scaled - q
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and q & 1):
        q += 1
    rounded = q * Fraction(2) ** (exp - 23)
    if rounded < MIN_NORMAL:
        return sign
    if rounded >= OVERFLOW:
        return sign | 0x7F800000
    if q == 1 << 24:
        q >>= 1
        exp += 1
    return sign | ((exp + 127) << 23) | (q & 0x7FFFFF)


def special(value):
    if isinstance(value, float) and math.isnan(value):
        return fp32.QNAN
    return (0x80000000 if value < 0 else 0) | 0x7F800000


def ref_fma(a, b, c):
    x, y, z = exact_value(a), exact_value(b), exact_value(c)
    if any(isinstance(v, float) for v in (x, y, z)):
        return special(float(x) * float(y) + float(z))
    product_sign = (a ^ b) >> 31
    total = x * y + z
    if total == 0:
        if x * y == 0 and z == 0:
            return 0x80000000 if product_sign and c >> 31 else 0
        return 0
    return round_fraction(total)


def ref_div(a, b):
    x, y = exact_value(a), exact_value(b)
    sign = (a ^ b) & 0x80000000
    if isinstance(x, float) or isinstance(y, float):
        if isinstance(x, float) and isinstance(y, float):
            return fp32.QNAN
        if isinstance(x, float):
            return fp32.QNAN if math.isnan(x) else sign | 0x7F800000
        return fp32.QNAN if math.isnan(y) else sign
    if y == 0:
        return fp32.QNAN if x == 0 else sign | 0x7F800000
    if x == 0:
        return sign
    return round_fraction(x / y)


def ref_sqrt(a):
    x = exact_value(a)
    if isinstance(x, float):
        return fp32.QNAN if math.isnan(x) or x < 0 else a
    if x == 0:
        return a & 0x80000000
    if x < 0:
        return fp32.QNAN
    # correctly rounded root by bracketing with exact squares
    guess = fp32.from_float(math.sqrt(float(x)))
    for candidate in (guess - 1, guess, guess + 1):
        value = exact_value(candidate)
        below = exact_value(candidate - 1)
        above = exact_value(candidate + 1)
        low = ((below + value) / 2) ** 2
        high = ((value + above) / 2) ** 2
        mant_even = candidate & 1 == 0
        if (low < x < high) or (x == low and mant_even) or (x == high and mant_even):
            return candidate
    raise AssertionError("no root found for %08x" % a)


# CHECKS
class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, got, want, operands):
        if got == want:
            self.passed += 1
            return
        self.failed += 1
        if self.failed <= 20:
            args = " ".join("%08x" % v for v in operands)
            print("FAIL %s(%s) = %08x, expected %08x" % (name, args, got, want))


def check_identities(tally, rng, count):
    for _ in range(count):
        a, b = ops.mul_pair(rng)
        tally.check("mul", fp32.mul(a, b), fp32.fma(a, b, fp32.MINUS_ZERO), (a, b))
        a, b = ops.add_pair(rng)
        tally.check("add", fp32.add(a, b), fp32.fma(a, fp32.ONE, b), (a, b))
        tally.check("sub", fp32.sub(a, b), fp32.add(a, fp32.neg(b)), (a, b))


def numpy_comparable(result):
    """True where a float32 result carries no subnormal or gradual-underflow effect."""
    mag = abs(float(result))
    return math.isnan(mag) or mag > 2.0 ** -126


def check_numpy(tally, rng, count):
    size = count
    with np.errstate(all="ignore"):
        for name in ("add", "mul", "div", "sqrt"):
            bits_a = np.array([ops.pattern(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)) for _ in range(size)], dtype=np.uint32)
            bits_b = np.array([ops.pattern(rng.getrandbits(1), rng.randint(1, 254), rng.getrandbits(23)) for _ in range(size)], dtype=np.uint32)
            if name == "add":
                # keep exponents close so that both operands matter
                bits_b = (bits_b & np.uint32(0x807FFFFF)) | (((bits_a >> 23) & np.uint32(0xFF)) << 23)
            fa = bits_a.view(np.float32)
            fb = bits_b.view(np.float32)
            if name == "add":
                fr = fa + fb
            elif name == "mul":
                fr = fa * fb
            elif name == "div":
                fr = fa / fb
            else:
                fa = np.abs(fa)
                bits_a = fa.view(np.uint32)
                fr = np.sqrt(fa)
            bits_r = fr.view(np.uint32)
            for i in range(size):
                if not numpy_comparable(fr[i]):
                    continue
                a, b, want = int(bits_a[i]), int(bits_b[i]), int(bits_r[i])
                if math.isnan(float(fr[i])):
                    want = fp32.QNAN
                if name == "sqrt":
                    tally.check(name, fp32.sqrt(a), want, (a,))
                else:
                    tally.check(name, getattr(fp32, name)(a, b), want, (a, b))


def check_exact(tally, rng, count):
    for _ in range(count):
        a, b, c = ops.fma_triple(rng)
        tally.check("fma", fp32.fma(a, b, c), ref_fma(a, b, c), (a, b, c))
    for _ in range(count // 4):
        a, b = ops.div_pair(rng)
        tally.check("div", fp32.div(a, b), ref_div(a, b), (a, b))
        a = ops.sqrt_operand(rng)
        tally.check("sqrt", fp32.sqrt(a), ref_sqrt(a), (a,))
        a, b = ops.add_pair(rng)
        tally.check("add", fp32.add(a, b), ref_fma(a, fp32.ONE, b), (a, b))
        a, b = ops.mul_pair(rng)
        tally.check("mul", fp32.mul(a, b), ref_fma(a, b, fp32.MINUS_ZERO), (a, b))


def check_fixed(tally):
    one, two, minus_two = 0x3F800000, 0x40000000, 0xC0000000
    cases = [
        ("add", fp32.add(0x80000000, 0x80000000), 0x80000000),
        ("add", fp32.add(0x80000000, 0x00000000), 0x00000000),
        ("add", fp32.add(one, 0xBF800000), 0x00000000),
        ("add", fp32.add(0x7F800000, 0xFF800000), fp32.QNAN),
        ("add", fp32.add(0x7F7FFFFF, 0x73800000), 0x7F800000),
        ("add", fp32.add(0x00800000, 0x80000001), 0x00800000),
        ("add", fp32.add(0x00800001, 0x80800000), 0x00000000),
        ("fma", fp32.fma(0x7F800000, 0x00000000, one), fp32.QNAN),
        ("fma", fp32.fma(0x7F800000, 0x00000001, one), fp32.QNAN),
        ("fma", fp32.fma(0x80000000, one, 0x80000000), 0x80000000),
        ("fma", fp32.fma(0x00000000, 0x80000000, 0x00000000), 0x00000000),
        ("fma", fp32.fma(0x1F800000, 0x9F800000, fp32.MINUS_ZERO), 0x80000000),
        ("fma", fp32.fma(0x1F800000, 0x1F800000, 0x00800000), 0x00A00000),
        ("fma", fp32.fma(0x1A000000, 0x1A000000, 0x00800000), 0x00800000),
        ("fma", fp32.fma(0x1A000000, 0x1A400000, 0x00800000), 0x00800001),
        ("div", fp32.div(0x00000000, 0x00000000), fp32.QNAN),
        ("div", fp32.div(one, 0x80000000), 0xFF800000),
        ("div", fp32.div(0x80000000, two), 0x80000000),
        ("div", fp32.div(0x7F800000, 0x7F800000), fp32.QNAN),
        ("sqrt", fp32.sqrt(0x80000000), 0x80000000),
        ("sqrt", fp32.sqrt(0x80000001), 0x80000000),
        ("sqrt", fp32.sqrt(0xBF800000), fp32.QNAN),
        ("sqrt", fp32.sqrt(0x40800000), two),
        ("sqrt", fp32.sqrt(0x7FC00001), fp32.QNAN),
        ("neg", fp32.neg(0x7FC00000), 0xFFC00000),
        ("flush", fp32.flush(0x807FFFFF), 0x80000000),
        ("from_float", fp32.from_float(1e300), 0x7F800000),
        ("from_float", fp32.from_float(-1e-40), 0x80000000),
        ("from_float", fp32.from_float(0.1), 0x3DCCCCCD),
        ("to_float", fp32.from_float(fp32.to_float(0xC0490FDB)), 0xC0490FDB),
        ("reflector", fp32.reflector(one, 0x00000000, one), (one, 0, one, 0)),
        ("reflector", fp32.reflector(one, 0x80000000, one), (one, 0, one, 0)),
        ("reflector", fp32.reflector(one, 0x00000001, one), (one, 0, one, 0)),
        ("reflector", fp32.reflector(0x00000000, 0x40800000, 0x00000000)[0], minus_two),
        ("reflector", fp32.reflector(0x80000000, 0x40800000, 0x00000000)[0], two),
        ("reflector", fp32.reflector(one, 0x7F000000, one)[3], 0),
        ("reflector", fp32.reflector(one, 0x7F7FFFFF, 0x7F7FFFFF)[3], 1),
        ("reflector", fp32.reflector(fp32.QNAN, one, fp32.QNAN)[:3], (fp32.QNAN,) * 3),
    ]
    for name, got, want in cases:
        if got == want:
            tally.passed += 1
        else:
            tally.failed += 1
            print("FAIL fixed case %s: got %r, expected %r" % (name, got, want))


def check_reflector(tally, rng, count):
    """Reflector against float64 arithmetic where the inputs are tame."""
    for _ in range(count):
        alpha = ops.pattern(rng.getrandbits(1), rng.randint(100, 154), rng.getrandbits(23))
        sigma = ops.pattern(0, rng.randint(90, 160), rng.getrandbits(23))
        alpha_sq = fp32.mul(alpha, alpha)
        beta, tau, scale, overflow = fp32.reflector(alpha, sigma, alpha_sq)
        x = fp32.to_float(alpha)
        norm = math.sqrt(fp32.to_float(alpha_sq) + fp32.to_float(sigma))
        ok = overflow == 0
        ok &= math.isclose(fp32.to_float(beta), -math.copysign(norm, x), rel_tol=1e-6)
        d = fp32.to_float(beta) - x
        ok &= math.isclose(fp32.to_float(tau), d / fp32.to_float(beta), rel_tol=1e-5)
        ok &= math.isclose(fp32.to_float(scale), -1.0 / d, rel_tol=1e-5)
        tally.check("reflector", 0 if ok else 1, 0, (alpha, sigma, alpha_sq))


def measure_speed(rng, count):
    triples = [ops.fma_triple(rng) for _ in range(count)]
    start = time.perf_counter()
    for a, b, c in triples:
        fp32.fma(a, b, c)
    elapsed = time.perf_counter() - start
    print("fma speed: %.2f us per call" % (1e6 * elapsed / count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = ops.randomizer(args.seed)
    tally = Tally()
    check_fixed(tally)
    check_identities(tally, rng, args.count)
    check_numpy(tally, rng, args.count // 3)
    check_exact(tally, rng, args.count)
    check_reflector(tally, rng, 2000)
    measure_speed(rng, 100000)
    print("%d passed, %d failed" % (tally.passed, tally.failed))
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
