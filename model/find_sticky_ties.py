"""Finds the A[0][c] and addend pairs of the "sticky addends in slices 2 and 4" matrix of
test=edge, where the TSQRT's update of one row rounds a tie that the addend's bits below the
FMA's window decide. Prints the first pair for each row, as gen_cases.py uses them."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
import tqr_model as tm  # noqa: E402

SIZE = tm.TILE
FRACTION = 0x7FFFFF
HIDDEN = 0x800000


def exponent(x):
    return (x >> 23) & 0xFF


def significand(x):
    return (x & FRACTION) | HIDDEN


def window_shift(a, b, c):
    return exponent(a) + exponent(b) - exponent(c) - 100


def exact_fma(a, b, c, below=0):
    """fma(a, b, c) on the exact sum, with c's magnitude raised by 'below', a nonzero amount
    under its last bit when below is 1."""
    guard = 64
    product = significand(a) * significand(b) << guard
    product_scale = exponent(a) + exponent(b) - 300 - guard
    addend = (significand(c) << guard) + below
    addend_scale = exponent(c) - 150 - guard
    low = min(product_scale, addend_scale)
    total = ((-1 if (a ^ b) & fp32.MINUS_ZERO else 1) * (product << (product_scale - low))
             + (-1 if c & fp32.MINUS_ZERO else 1) * (addend << (addend_scale - low)))
    if total == 0:
        return 0
    return fp32._pack(fp32.MINUS_ZERO if total < 0 else 0, abs(total), low)


# MUTANT MODELS
# The count of 16 read as 17 drops the sticky bit of the lost bit 16. The count of 15 read as
# 14 raises one although the lost bits are zero.
def count_high(a, b, c):
    return exact_fma(a, b, c & ~0x1FFFF)


def count_low(a, b, c):
    return exact_fma(a, b, c, 1)


def reflector_column(bottom):
    """v(g,0) and tau of the TSQRT's reflector 0 when alpha is +0."""
    squares = [fp32.fma(bottom[g][0], bottom[g][0], fp32.MINUS_ZERO) for g in range(SIZE)]
    sigma = tm.tree_sum(squares)
    alpha = tm.tree_sum(tm.owner_value(0, fp32.fma(0, fp32.ONE, fp32.MINUS_ZERO)))
    _, tau, scale, _ = fp32.reflector(alpha, sigma, alpha)
    return [fp32.fma(bottom[g][0], scale, fp32.MINUS_ZERO) for g in range(SIZE)], tau


def solve(v, tau, row, trail, shift, mutant):
    """Pairs (A[0][c], X[row][c]) whose update fma(-v, w, x) differs under the mutant, with w
    near 1.0 and x holding exactly 'trail' trailing zeros at the given window shift."""
    pairs = []
    vector = v[row]
    lost = shift - 50
    for top in range(1 << (23 - lost), 1 << (24 - lost)):
        addend = (top << lost) | (1 << trail if lost > trail else 0)
        if addend >> 24 or (addend & ((1 << trail) - 1)) or not (addend >> trail) & 1:
            continue
        for width in (24, 23):
            inverse = pow(significand(vector), -1, 1 << width)
            residue = ((1 << (width - 1)) - top) * inverse % (1 << width)
            for candidate in (residue, residue + (1 << width)):
                if not HIDDEN <= candidate < 2 * HIDDEN:
                    continue
                w = (127 << 23) | (candidate & FRACTION)
                sign = ((vector ^ fp32.MINUS_ZERO) ^ w) & fp32.MINUS_ZERO
                x = sign | ((exponent(vector) + 27 - shift) << 23) | (addend & FRACTION)

                # w as the tree gives it, with the row's own product beside A[0][c]
                products = [fp32.MINUS_ZERO] * SIZE
                products[0] = fp32.fma(v[0], 0, w)
                products[row] = fp32.fma(vector, x, fp32.MINUS_ZERO)
                sum_w = fp32.mul(tau, tm.tree_sum(products))
                a = fp32.neg(vector)
                if window_shift(a, sum_w, x) != shift:
                    continue
                if mutant(a, sum_w, x) != fp32.fma(a, sum_w, x):
                    pairs.append((w, x))
    return pairs


def main():
    bottom = [[0] * SIZE for _ in range(SIZE)]
    bottom[4][0] = fp32.from_float(1.3173)
    bottom[8][0] = fp32.from_float(-1.7721)
    v, tau = reflector_column(bottom)
    for row, trail, shift, mutant in ((4, 16, 67, count_high), (8, 15, 65, count_low)):
        pairs = solve(v, tau, row, trail, shift, mutant)
        w, x = pairs[0]
        print("row %d: v %08X, A[0][c] %08X, addend %08X, %d pairs" % (row, v[row], w, x, len(pairs)))


if __name__ == "__main__":
    main()
