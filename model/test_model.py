import os
import random
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp32  # noqa: E402
import tqr_model as tm  # noqa: E402

TOLERANCE = 1e-5
SIZE = tm.TILE


# FLOAT64 HELPERS

def tiles_of(matrix, rows, cols):
    return {(i, j): [[fp32.from_float(float(matrix[SIZE * i + g, SIZE * j + c]))
                      for c in range(SIZE)] for g in range(SIZE)]
            for i in range(rows) for j in range(cols)}


def values(tile):
    return np.array([[fp32.to_float(x) for x in row] for row in tile])


def well_conditioned(rows, cols, seed):
    """Random matrix with singular values in [1, 2]."""
    state = np.random.RandomState(seed)
    height, width = SIZE * rows, SIZE * cols
    left, _ = np.linalg.qr(state.standard_normal((height, height)))
    right, _ = np.linalg.qr(state.standard_normal((width, width)))
    singular = np.zeros((height, width))
    count = min(height, width)
    singular[range(count), range(count)] = 1.0 + state.random_sample(count)
    return (left @ singular @ right.T).astype(np.float32).astype(np.float64)


def r_factor(result):
    r = np.zeros((SIZE * result.rows, SIZE * result.cols))
    for (i, j), tile in result.tiles.items():
        block = values(tile)
        if i == j:
            block = np.triu(block)
        elif i > j:
            continue
        r[SIZE * i:SIZE * (i + 1), SIZE * j:SIZE * (j + 1)] = block
    return r


def apply_q(result, matrix):
    """Q times matrix, from the stored reflectors in float64."""
    matrix = matrix.copy()
    panels = [kernel for kernel in result.done if kernel.kind in (tm.GEQRT, tm.TSQRT)]
    for kind, i, k, _ in reversed(panels):
        v_tile = values(result.tiles[i, k])
        taus = [fp32.to_float(x) for x in result.taus[i, k]]
        for r in reversed(range(SIZE)):
            v = np.zeros(matrix.shape[0])
            v[SIZE * k + r] = 1.0
            if kind == tm.GEQRT:
                v[SIZE * k + r + 1:SIZE * (k + 1)] = v_tile[r + 1:, r]
            else:
                v[SIZE * i:SIZE * (i + 1)] = v_tile[:, r]
            matrix -= taus[r] * np.outer(v, v @ matrix)
    return matrix


def qr_errors(rows, cols, seed):
    matrix = well_conditioned(rows, cols, seed)
    result = tm.factor(rows, cols, tiles_of(matrix, rows, cols))
    r = r_factor(result)
    rebuilt = apply_q(result, r)
    residual = np.linalg.norm(rebuilt - matrix) / np.linalg.norm(matrix)
    r_numpy = np.linalg.qr(matrix, mode="r")
    height = min(r.shape[0], r_numpy.shape[0])
    r_error = (np.linalg.norm(np.abs(r[:height]) - np.abs(r_numpy[:height]))
               / np.linalg.norm(r_numpy))
    return residual, r_error


# TESTS

def test_float64_qr():
    for rows, cols, seed in ((1, 1, 11), (2, 2, 12), (3, 2, 13), (2, 3, 14), (4, 4, 15)):
        residual, r_error = qr_errors(rows, cols, seed)
        print("  %dx%d  |QR - A|/|A| = %.2e  ||R| - |R_numpy||/|R| = %.2e"
              % (rows, cols, residual, r_error))
        assert residual < TOLERANCE, residual
        assert r_error < TOLERANCE, r_error


def test_sum_order():
    # Pair sums first, then ((0+1)+(2+3))+((4+5)+(6+7)). Any other order of
    # these rows gives 1.0 or 2.0 instead of +0.
    big = fp32.from_float(2.0 ** 25)
    rows = [0] * SIZE
    rows[0], rows[2], rows[4], rows[6] = big, fp32.ONE, big ^ fp32.MINUS_ZERO, fp32.ONE
    assert tm.tree_sum(rows) == 0

    # An empty sum is -0, and +0 anywhere makes it +0.
    assert tm.tree_sum([fp32.MINUS_ZERO] * SIZE) == fp32.MINUS_ZERO
    assert tm.tree_sum([fp32.MINUS_ZERO] * 15 + [0]) == 0


def test_addend_in_product():
    # The A1 element is the addend of the row-r product, so the product is
    # not rounded first: (1 + 2^-23)^2 - (1 + 2^-22) is exactly 2^-46. Row
    # r+1 holds v = 2^40 over a zero and so receives -2^40 * w = -2^-6.
    r, c = 5, 9
    x_tile = [[0] * SIZE for _ in range(SIZE)]
    v_tile = [[0] * SIZE for _ in range(SIZE)]
    a_tile = [[0] * SIZE for _ in range(SIZE)]
    x_tile[r][c] = v_tile[r][r] = fp32.from_float(1.0 + 2.0 ** -23)
    v_tile[r + 1][r] = fp32.from_float(2.0 ** 40)
    a_tile[r][c] = fp32.from_float(-(1.0 + 2.0 ** -22))
    tm.apply_reflector(x_tile, a_tile, v_tile, fp32.ONE, r, c)
    assert x_tile[r + 1][c] == fp32.from_float(-2.0 ** -6)

    # single-tile kernel: rows above r keep their value, row r uses 1.0
    x_tile = [[fp32.ONE] * SIZE for _ in range(SIZE)]
    v_tile = [[fp32.from_float(0.5)] * SIZE for _ in range(SIZE)]
    tm.apply_reflector(x_tile, None, v_tile, fp32.ONE, r, c)
    s = 1.0 + 0.5 * (SIZE - r - 1)
    assert [fp32.to_float(x_tile[g][c]) for g in range(SIZE)] == (
        [1.0] * r + [1.0 - s] + [1.0 - 0.5 * s] * (SIZE - r - 1))


def random_order(rows, cols, seed):
    """A random order that keeps the dependency rules."""
    generator = random.Random(seed)
    pending = tm.kernel_list(rows, cols)
    count = {}
    order = []
    while pending:
        kernel = generator.choice([x for x in pending if tm.counters_ready(x, count)])
        pending.remove(kernel)
        order.append(kernel)
        for tile in tm.tiles_modified(kernel):
            count[tile] = count.get(tile, 0) + 1
    return order


def test_good_orders():
    for rows, cols in ((1, 1), (2, 2), (3, 2), (1, 3), (2, 3), (4, 4), (8, 8), (64, 1), (1, 64)):
        kernels = tm.kernel_list(rows, cols)
        assert tm.check_order(kernels, kernels) is None
        assert tm.check_order(kernels, tm.priority_order(rows, cols)) is None
        for seed in range(5):
            assert tm.check_order(kernels, random_order(rows, cols, seed)) is None


def test_bad_orders():
    kernels = tm.kernel_list(3, 2)
    both_panels = [tm.geqrt(0), tm.unmqr(0, 1), tm.tsqrt(1, 0), tm.tsqrt(2, 0),
                   tm.tsmqr(1, 0, 1), tm.tsmqr(2, 0, 1), tm.geqrt(1), tm.tsqrt(2, 1)]
    assert tm.check_order(kernels, both_panels) is None
    swapped = both_panels[:4] + both_panels[5:6] + both_panels[4:5] + both_panels[6:]
    late_geqrt = kernels[1:2] + kernels[:1] + kernels[2:]
    tsqrt_early = [kernels[0], tm.tsqrt(2, 0)] + [x for x in kernels[1:] if x != tm.tsqrt(2, 0)]
    bad = {
        "TSMQR swapped on a shared tile": swapped,
        "UNMQR before GEQRT": late_geqrt,
        "TSQRT(2,0) before TSQRT(1,0)": tsqrt_early,
        "kernel missing": kernels[:-1],
        "kernel twice": kernels + kernels[-1:],
        "foreign kernel": kernels + [tm.tsmqr(2, 1, 2)],
    }
    for name, order in bad.items():
        problem = tm.check_order(kernels, order)
        print("  %-32s %s" % (name, problem))
        assert problem is not None, name

    # tile arrivals
    events = [tm.Tile(0, 0), tm.Tile(0, 1), kernels[0], kernels[1], tm.Tile(1, 0)]
    events += [tm.Tile(1, 1), tm.Tile(2, 0), tm.Tile(2, 1)] + kernels[2:]
    assert tm.check_order(kernels, events) is None
    early = [tm.Tile(0, 0), kernels[0], kernels[1]] + [tm.Tile(*x) for x in
                                                       ((0, 1), (1, 0), (1, 1), (2, 0), (2, 1))]
    problem = tm.check_order(kernels, early + kernels[2:])
    print("  %-32s %s" % ("UNMQR before its tile", problem))
    assert problem is not None


def test_order_does_not_change_bits():
    rows, cols = 3, 3
    generator = random.Random(5)
    tiles = {(i, j): [[fp32.from_float(generator.gauss(0.0, 1.0)) for _ in range(SIZE)]
                      for _ in range(SIZE)] for i in range(rows) for j in range(cols)}
    reference = tm.factor(rows, cols, tiles)
    other = tm.factor(rows, cols, tiles, random_order(rows, cols, 7))
    assert reference.drain() == other.drain()


def test_packets_round_trip():
    generator = random.Random(3)
    tile = [[generator.getrandbits(32) for _ in range(SIZE)] for _ in range(SIZE)]
    taus = [generator.getrandbits(32) for _ in range(SIZE)]

    packet = tm.decode_packet(tm.config_packet(64, 1, True))
    assert (packet["type"], packet["rows"], packet["cols"], packet["trace"]) == (1, 64, 1, 1)
    for packet_type in (tm.TILE_TYPE, tm.RESULT_TYPE):
        beats = tm.tile_packet(63, 5, tile, packet_type)
        assert len(beats) == 33 and [b[0] for b in beats] == [0] * 32 + [1]
        packet = tm.decode_packet(beats)
        assert (packet["type"], packet["i"], packet["j"], packet["tile"]) == (packet_type, 63, 5, tile)
    packet = tm.decode_packet(tm.tau_packet(2, 1, taus))
    assert (packet["i"], packet["j"], packet["taus"]) == (2, 1, taus)
    kernel = tm.tsmqr(7, 3, 9)
    packet = tm.decode_packet(tm.trace_record(kernel, 0xFFFFFFFF, 12345, 20))
    assert (packet["kernel"], packet["dispatch"], packet["completion"], packet["loop"]) == (
        kernel, 0xFFFFFFFF, 12345, 20)
    packet = tm.decode_packet(tm.error_record(tm.CODE_LONG, 0x1ABCD, 77))
    assert (packet["code"], packet["header"], packet["cycle"]) == (7, 0xABCD, 77)
    packet = tm.decode_packet(tm.status_packet(8, 8, 1, 0, 1, 99, 204))
    assert (packet["rows"], packet["cols"], packet["range"], packet["overflow"],
            packet["underflow"], packet["cycle"], packet["kernels"]) == (8, 8, 1, 0, 1, 99, 204)

    # file format
    for beat in tm.tile_packet(1, 2, tile) + tm.status_packet(1, 1, 0, 1, 0, 5, 1):
        assert tm.parse_beat_line(tm.beat_line(beat)) == beat
    for kernel in tm.kernel_list(4, 4):
        word = tm.kernel_word(kernel, 17, 16)
        assert word < 1 << 33
        assert tm.parse_kernel_word(word) == (kernel, 17, 16)

    # fields out of range are refused
    for call in (lambda: tm.config_packet(128, 1), lambda: tm.tile_packet(64, 0, tile)):
        try:
            call()
        except ValueError:
            continue
        raise AssertionError("field overflow accepted")


def read_hex(path, width):
    with open(path) as stream:
        lines = [line.strip() for line in stream if not line.startswith("//")]
    assert lines[-1] == "F" * width, path
    assert all(len(line) == width for line in lines), path
    return lines[:-1]


def test_case_files():
    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name for name in os.listdir(cases)
                   if os.path.isfile(os.path.join(cases, name, "stim.hex")))
    assert names, "no case folders"
    for name in names:
        folder = os.path.join(cases, name)
        engine = tm.Engine()
        for line in read_hex(os.path.join(folder, "stim.hex"), 65):
            engine.feed(tm.parse_beat_line(line))
        expect = [tm.parse_beat_line(line) for line in read_hex(os.path.join(folder, "expect.hex"), 65)]
        errors = [tm.parse_beat_line(line) for line in read_hex(os.path.join(folder, "errors.hex"), 65)]
        kernels = [tm.parse_kernel_word(int(line, 16))
                   for line in read_hex(os.path.join(folder, "kernels.hex"), 9)]
        assert engine.drained == expect, name
        assert engine.errors == errors, name
        assert kernels == [(kernel, number, result.zero_sigma.get(kernel, 0))
                           for number, result in enumerate(engine.results) for kernel in result.done], name
        assert engine.matrix is None and not engine.packet and not engine.dropping, name
        print("  %-9s %d matrices, %d errors" % (name, len(engine.results), len(errors)))


def flags_of(rows, cols, tiles):
    result = tm.factor(rows, cols, tiles)
    return result.range_flag, result.overflow_flag, result.underflow_flag


def test_flags_and_zero_columns():
    generator = random.Random(9)

    def tile(scale=1.0):
        return [[fp32.from_float(scale * generator.gauss(0.0, 1.0)) for _ in range(SIZE)]
                for _ in range(SIZE)]

    plain = tile()
    assert flags_of(1, 1, {(0, 0): plain}) == (False, False, False)
    assert flags_of(1, 1, {(0, 0): tile(1e-20)}) == (True, False, True)
    big = [list(row) for row in plain]
    big[9][0] = fp32.from_float(2.0 ** 70)
    assert flags_of(1, 1, {(0, 0): big}) == (True, True, False)

    # zero column 4 keeps tau 0 and its own elements
    zero = [list(row) for row in plain]
    for g in range(SIZE):
        zero[g][4] = fp32.MINUS_ZERO if g % 3 else 0
    result = tm.factor(1, 1, {(0, 0): zero})
    assert result.taus[0, 0][4] == 0
    assert all(result.tiles[0, 0][g][4] & tm.MAGNITUDE == 0 for g in range(SIZE))
    assert result.taus[0, 0][15] == 0


def main():
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            start = time.time()
            try:
                function()
                print("PASS %s (%.1f s)" % (name, time.time() - start))
            except Exception as error:
                failed += 1
                print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d failed" % failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
