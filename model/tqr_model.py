import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fp32 import MINUS_ONE, MINUS_ZERO, ONE, add, flush, fma, mul, neg, reflector  # noqa: E402

TILE = 16
SLICES = 8
MAX_TILES = 64

GEQRT, TSQRT, UNMQR, TSMQR = range(4)

# packet types
CONFIG_TYPE = 1
TILE_TYPE = 2
RESULT_TYPE = 8
TAU_TYPE = 9
TRACE_TYPE = 10
ERROR_TYPE = 11
STATUS_TYPE = 12

# error codes
CODE_TYPE = 1
CODE_CONFIG = 2
CODE_IDLE = 3
CODE_INDEX = 4
CODE_DUPLICATE = 5
CODE_SHORT = 6
CODE_LONG = 7
CODE_BUSY = 8

RANGE_LOW = 0x20000000  # 2^-63
RANGE_HIGH = 0x5C800000  # 2^58
MAGNITUDE = 0x7FFFFFFF


class Kernel(namedtuple("Kernel", "kind i k j")):
    """A kernel with its tile coordinates, i = j = k for GEQRT, i = k for
    UNMQR and j = k for TSQRT."""

    def __str__(self):
        if self.kind == GEQRT:
            return "GEQRT(%d)" % self.k
        if self.kind == UNMQR:
            return "UNMQR(%d,%d)" % (self.k, self.j)
        if self.kind == TSQRT:
            return "TSQRT(%d,%d)" % (self.i, self.k)
        return "TSMQR(%d,%d,%d)" % (self.i, self.k, self.j)


Tile = namedtuple("Tile", "i j")


def geqrt(k):
    return Kernel(GEQRT, k, k, k)


def unmqr(k, j):
    return Kernel(UNMQR, k, k, j)


def tsqrt(i, k):
    return Kernel(TSQRT, i, k, k)


def tsmqr(i, k, j):
    return Kernel(TSMQR, i, k, j)


# KERNEL LIST AND DEPENDENCIES

def kernel_list(rows, cols):
    """Kernels of an MxN tile matrix in the reference order."""
    kernels = []
    for k in range(min(rows, cols)):
        kernels.append(geqrt(k))
        for j in range(k + 1, cols):
            kernels.append(unmqr(k, j))
        for i in range(k + 1, rows):
            kernels.append(tsqrt(i, k))
            for j in range(k + 1, cols):
                kernels.append(tsmqr(i, k, j))
    return kernels


def tiles_read(kernel):
    kind, i, k, j = kernel
    if kind == GEQRT:
        return [(k, k)]
    if kind == UNMQR:
        return [(k, k), (k, j)]
    if kind == TSQRT:
        return [(k, k), (i, k)]
    return [(i, k), (k, j), (i, j)]


def tiles_modified(kernel):
    kind, i, k, j = kernel
    if kind == GEQRT:
        return [(k, k)]
    if kind == UNMQR:
        return [(k, j)]
    if kind == TSQRT:
        return [(k, k), (i, k)]
    return [(k, j), (i, j)]


def counters_ready(kernel, count):
    kind, i, k, j = kernel
    if kind == GEQRT:
        return count.get((k, k), 0) == k
    if kind == UNMQR:
        return count.get((k, j), 0) == k and count.get((k, k), 0) > k
    if kind == TSQRT:
        return count.get((i, k), 0) == k and count.get((k, k), 0) == i
    return (count.get((i, j), 0) == k and count.get((i, k), 0) == k + 1
            and count.get((k, j), 0) == i)


def check_order(kernels, events):
    """Check a dispatch order against the dependency rules.

    events holds Kernel items in dispatch order, optionally mixed with Tile
    items that mark a tile's arrival. Without any Tile item every tile is
    taken as present from the start. Kernels run one at a time, so each one
    completes before the next is dispatched. Returns None for a good order,
    else a message naming the first violation.
    """
    events = list(events)
    track_tiles = any(isinstance(event, Tile) for event in events)
    present = set()
    count = {}
    pending = set(kernels)
    if len(pending) != len(kernels):
        return "kernel list holds a kernel twice"

    for position, event in enumerate(events):
        if isinstance(event, Tile):
            if (event.i, event.j) in present:
                return "tile (%d,%d) arrives twice" % (event.i, event.j)
            present.add((event.i, event.j))
            continue

        kernel = Kernel(*event)
        if kernel not in pending:
            return "%s at %d is not expected or was dispatched before" % (kernel, position)
        if track_tiles:
            missing = [tile for tile in tiles_read(kernel) if tile not in present]
            if missing:
                return "%s at %d before tile (%d,%d) arrived" % ((kernel, position) + missing[0])
        if not counters_ready(kernel, count):
            return "%s at %d is not ready" % (kernel, position)
        pending.discard(kernel)
        for tile in tiles_modified(kernel):
            count[tile] = count.get(tile, 0) + 1

    if pending:
        return "%d kernels never dispatched, first %s" % (
            len(pending), min(pending, key=kernels.index))
    return None


def priority_order(rows, cols):
    """Order in which the scoreboard dispatches when every tile is present:
    panel kernels first, then the lowest k, i and j."""
    pending = kernel_list(rows, cols)
    count = {}
    order = []
    while pending:
        ready = [kernel for kernel in pending if counters_ready(kernel, count)]
        kernel = min(ready, key=lambda x: (x.kind not in (GEQRT, TSQRT), x.k, x.i, x.j))
        pending.remove(kernel)
        order.append(kernel)
        for tile in tiles_modified(kernel):
            count[tile] = count.get(tile, 0) + 1
    return order


# DATA PATH

def tree_sum(values):
    """Sum of 16 row values: pair adder in each slice, then the tree."""
    y = [add(values[2 * s], values[2 * s + 1]) for s in range(SLICES)]
    return add(add(add(y[0], y[1]), add(y[2], y[3])),
               add(add(y[4], y[5]), add(y[6], y[7])))


def apply_reflector(x_tile, a_tile, v_tile, tau, r, c):
    """Apply reflector r (column r of v_tile) to column c.

    a_tile is None in a single-tile kernel, which takes v(r, r) = 1.0 and
    masks rows g < r.
    """
    products = [MINUS_ZERO] * TILE
    if a_tile is None:
        products[r] = fma(ONE, x_tile[r][c], MINUS_ZERO)
        for g in range(r + 1, TILE):
            products[g] = fma(v_tile[g][r], x_tile[g][c], MINUS_ZERO)
    else:
        for g in range(TILE):
            addend = a_tile[r][c] if g == r else MINUS_ZERO
            products[g] = fma(v_tile[g][r], x_tile[g][c], addend)

    w = mul(tau, tree_sum(products))

    if a_tile is None:
        x_tile[r][c] = fma(MINUS_ONE, w, x_tile[r][c])
        for g in range(r + 1, TILE):
            x_tile[g][c] = fma(neg(v_tile[g][r]), w, x_tile[g][c])
    else:
        for g in range(TILE):
            x_tile[g][c] = fma(neg(v_tile[g][r]), w, x_tile[g][c])
        a_tile[r][c] = add(a_tile[r][c], neg(w))


def owner_value(r, value):
    values = [MINUS_ZERO] * TILE
    values[r] = value
    return values


def reduce_panel(x_tile, a_tile):
    """GEQRT (a_tile None) or TSQRT on the tiles in place.

    Returns the 16 tau values, the overflow and underflow flags and the
    number of columns whose sigma is zero, which set the kernel's latency.
    """
    taus = []
    overflow = False
    underflow = False
    zero_sigma = 0
    for r in range(TILE):

        # norm
        if a_tile is None:
            reduced = range(r + 1, TILE)
            alpha_value = x_tile[r][r]
        else:
            reduced = range(TILE)
            alpha_value = a_tile[r][r]
        squares = [MINUS_ZERO] * TILE
        nonzero = False
        for g in reduced:
            squares[g] = fma(x_tile[g][r], x_tile[g][r], MINUS_ZERO)
            nonzero = nonzero or (x_tile[g][r] & MAGNITUDE) != 0
        sigma = tree_sum(squares)

        # alpha through the tree
        alpha_sq = tree_sum(owner_value(r, fma(alpha_value, alpha_value, MINUS_ZERO)))
        alpha = tree_sum(owner_value(r, fma(alpha_value, ONE, MINUS_ZERO)))

        # scalar unit
        beta, tau, scale, norm_overflow = reflector(alpha, sigma, alpha_sq)
        overflow = overflow or bool(norm_overflow)
        if sigma & MAGNITUDE == 0:
            zero_sigma += 1
            underflow = underflow or nonzero

        # scale and beta
        for g in reduced:
            x_tile[g][r] = fma(x_tile[g][r], scale, MINUS_ZERO)
        if a_tile is None:
            x_tile[r][r] = beta
        else:
            a_tile[r][r] = beta
        taus.append(tau)

        # trailing columns
        for c in range(r + 1, TILE):
            apply_reflector(x_tile, a_tile, x_tile, tau, r, c)

    return taus, overflow, underflow, zero_sigma


def apply_tile(x_tile, a_tile, v_tile, taus):
    """UNMQR (a_tile None) or TSMQR on the tiles in place."""
    for r in range(TILE):
        for c in range(TILE):
            apply_reflector(x_tile, a_tile, v_tile, taus[r], r, c)


def out_of_range(bits):
    magnitude = bits & MAGNITUDE
    return magnitude != 0 and (magnitude < RANGE_LOW or magnitude > RANGE_HIGH)


# FACTORIZATION

class Factorization:
    """One matrix from its accepted tiles to the drain."""

    def __init__(self, rows, cols, tiles, trace=False):
        if not (1 <= rows and 1 <= cols and rows * cols <= MAX_TILES):
            raise ValueError("bad shape %dx%d" % (rows, cols))
        self.rows = rows
        self.cols = cols
        self.trace = trace
        self.inputs = {key: [list(row) for row in tiles[key]] for key in tiles}
        self.range_flag = any(out_of_range(x) for tile in tiles.values()
                              for row in tile for x in row)
        self.overflow_flag = False
        self.underflow_flag = False
        self.tiles = {key: [[flush(x) for x in row] for row in tile]
                      for key, tile in tiles.items()}
        self.taus = {}
        self.kernels = kernel_list(rows, cols)
        self.done = []
        self.zero_sigma = {}

    @property
    def steps(self):
        return min(self.rows, self.cols)

    def holds_reflectors(self, i, j):
        return j <= i and j < self.steps

    def run(self, kernel):
        kind, i, k, j = kernel
        tiles = self.tiles
        if kind == GEQRT:
            taus, overflow, underflow, self.zero_sigma[kernel] = reduce_panel(tiles[k, k], None)
            self.taus[k, k] = taus
        elif kind == TSQRT:
            taus, overflow, underflow, self.zero_sigma[kernel] = reduce_panel(tiles[i, k], tiles[k, k])
            self.taus[i, k] = taus
        elif kind == UNMQR:
            apply_tile(tiles[k, j], None, tiles[k, k], self.taus[k, k])
            overflow = underflow = False
        else:
            apply_tile(tiles[i, j], tiles[k, j], tiles[i, k], self.taus[i, k])
            overflow = underflow = False
        self.overflow_flag = self.overflow_flag or overflow
        self.underflow_flag = self.underflow_flag or underflow
        self.done.append(Kernel(*kernel))

    def factor(self, order=None):
        if order is None:
            order = self.kernels
        problem = check_order(self.kernels, order)
        if problem:
            raise ValueError(problem)
        for kernel in order:
            self.run(kernel)
        return self

    def status(self):
        return status_packet(self.rows, self.cols, self.range_flag, self.overflow_flag,
                             self.underflow_flag, 0, len(self.done))

    def drain(self):
        beats = []
        for i in range(self.rows):
            for j in range(self.cols):
                beats += tile_packet(i, j, self.tiles[i, j], RESULT_TYPE)
                if self.holds_reflectors(i, j):
                    beats += tau_packet(i, j, self.taus[i, j])
        beats += self.status()
        return beats


def factor(rows, cols, tiles, order=None):
    return Factorization(rows, cols, tiles).factor(order)


# PACKETS

def field(value, low, width):
    if value < 0 or value >= 1 << width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return value << low


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def config_packet(rows, cols, trace=False):
    data = (field(CONFIG_TYPE, 0, 4) | field(rows, 4, 7) | field(cols, 11, 7)
            | field(int(trace), 18, 1))
    return [(1, data)]


def pack_elements(elements):
    word = 0
    for e, value in enumerate(elements):
        word |= (value & 0xFFFFFFFF) << (32 * e)
    return word


def unpack_elements(word, count=8):
    return [(word >> (32 * e)) & 0xFFFFFFFF for e in range(count)]


def tile_packet(i, j, tile, packet_type=TILE_TYPE):
    beats = [(0, field(packet_type, 0, 4) | field(i, 4, 6) | field(j, 10, 6))]
    for b in range(2 * TILE):
        row = tile[b // 2]
        half = 8 * (b % 2)
        beats.append((int(b == 2 * TILE - 1), pack_elements(row[half:half + 8])))
    return beats


def tau_packet(i, j, taus):
    header = field(TAU_TYPE, 0, 4) | field(i, 4, 6) | field(j, 10, 6)
    return [(0, header), (0, pack_elements(taus[:8])), (1, pack_elements(taus[8:]))]


def trace_record(kernel, dispatch=0, completion=0, loop=0):
    kind, i, k, j = kernel
    data = (field(TRACE_TYPE, 0, 4) | field(kind, 4, 2) | field(i, 6, 6) | field(k, 12, 6)
            | field(j, 18, 6) | field(dispatch, 32, 32) | field(completion, 64, 32)
            | field(loop, 96, 8))
    return [(1, data)]


def error_record(code, header, cycle=0):
    data = (field(ERROR_TYPE, 0, 4) | field(code, 4, 4) | field(header & 0xFFFF, 16, 16)
            | field(cycle, 32, 32))
    return [(1, data)]


def status_packet(rows, cols, range_flag, overflow, underflow, cycle, kernels):
    data = (field(STATUS_TYPE, 0, 4) | field(rows, 4, 7) | field(cols, 11, 7)
            | field(int(range_flag), 18, 1) | field(int(overflow), 19, 1)
            | field(int(underflow), 20, 1) | field(cycle, 32, 32) | field(kernels, 64, 16))
    return [(1, data)]


def decode_packet(beats):
    """Fields of one input or output packet, as a dict."""
    header = beats[0][1]
    packet_type = bits(header, 0, 4)
    packet = {"type": packet_type}

    if packet_type == CONFIG_TYPE:
        packet.update(rows=bits(header, 4, 7), cols=bits(header, 11, 7),
                      trace=bits(header, 18, 1))
    elif packet_type in (TILE_TYPE, RESULT_TYPE):
        tile = [[0] * TILE for _ in range(TILE)]
        for b, (_, word) in enumerate(beats[1:]):
            tile[b // 2][8 * (b % 2):8 * (b % 2) + 8] = unpack_elements(word)
        packet.update(i=bits(header, 4, 6), j=bits(header, 10, 6), tile=tile)
    elif packet_type == TAU_TYPE:
        packet.update(i=bits(header, 4, 6), j=bits(header, 10, 6),
                      taus=unpack_elements(beats[1][1]) + unpack_elements(beats[2][1]))
    elif packet_type == TRACE_TYPE:
        packet.update(kernel=Kernel(bits(header, 4, 2), bits(header, 6, 6),
                                    bits(header, 12, 6), bits(header, 18, 6)),
                      dispatch=bits(header, 32, 32), completion=bits(header, 64, 32),
                      loop=bits(header, 96, 8))
    elif packet_type == ERROR_TYPE:
        packet.update(code=bits(header, 4, 4), header=bits(header, 16, 16),
                      cycle=bits(header, 32, 32))
    elif packet_type == STATUS_TYPE:
        packet.update(rows=bits(header, 4, 7), cols=bits(header, 11, 7),
                      range=bits(header, 18, 1), overflow=bits(header, 19, 1),
                      underflow=bits(header, 20, 1), cycle=bits(header, 32, 32),
                      kernels=bits(header, 64, 16))
    return packet


def split_packets(beats):
    """Cut a beat stream into packets at tlast."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[0]:
            packets.append(current)
            current = []
    if current:
        raise ValueError("stream ends inside a packet")
    return packets


# CASE FILE FORMAT

def beat_line(beat):
    tlast, data = beat
    return "%X%064X" % (tlast, data)


def parse_beat_line(line):
    if len(line) != 65:
        raise ValueError("beat line of %d digits" % len(line))
    return int(line[0], 16), int(line[1:], 16)


def kernel_word(kernel, matrix, zero_sigma=0):
    kind, i, k, j = kernel
    return (field(kind, 0, 2) | field(i, 2, 6) | field(k, 8, 6) | field(j, 14, 6) | field(matrix, 20, 8)
            | field(zero_sigma, 28, 5))


def parse_kernel_word(word):
    kernel = Kernel(bits(word, 0, 2), bits(word, 2, 6), bits(word, 8, 6), bits(word, 14, 6))
    return kernel, bits(word, 20, 8), bits(word, 28, 5)


# STREAM LIFE CYCLE

class Engine:
    """Input beats in, output packets out, by the matrix life cycle and the
    error rules. Trace records are left out because their order is the
    dispatch order."""

    def __init__(self):
        self.matrix = None
        self.received = {}
        self.packet = []
        self.dropping = False
        self.outputs = []
        self.drained = []
        self.errors = []
        self.results = []

    def error(self, code, header):
        self.errors += error_record(code, header)
        self.outputs += error_record(code, header)

    def feed(self, beat):
        tlast, data = beat
        if self.dropping:
            self.dropping = not tlast
            return
        self.packet.append(beat)
        header = self.packet[0][1]
        packet_type = bits(header, 0, 4)

        # header checks
        if len(self.packet) == 1:
            problem = self.header_problem(packet_type, header)
            if problem:
                self.error(problem, header)
                self.packet = []
                self.dropping = not tlast
                return

        # configuration
        if packet_type == CONFIG_TYPE:
            self.packet = []
            if not tlast:
                self.error(CODE_LONG, header)
                self.dropping = True
                return
            if self.matrix is not None:
                self.error(CODE_BUSY, header)
                return
            rows, cols = bits(header, 4, 7), bits(header, 11, 7)
            self.matrix = (rows, cols, bits(header, 18, 1))
            self.received = {}
            return

        # tile body
        if tlast and len(self.packet) < 2 * TILE + 1:
            self.error(CODE_SHORT, header)
            self.packet = []
        elif len(self.packet) == 2 * TILE + 1:
            if not tlast:
                self.error(CODE_LONG, header)
                self.dropping = True
            else:
                tile = decode_packet(self.packet)
                self.received[tile["i"], tile["j"]] = tile["tile"]
                self.complete()
            self.packet = []

    def header_problem(self, packet_type, header):
        if packet_type == CONFIG_TYPE:
            rows, cols = bits(header, 4, 7), bits(header, 11, 7)
            if not (rows >= 1 and cols >= 1 and rows * cols <= MAX_TILES):
                return CODE_CONFIG
            return None
        if packet_type != TILE_TYPE:
            return CODE_TYPE
        if self.matrix is None:
            return CODE_IDLE
        i, j = bits(header, 4, 6), bits(header, 10, 6)
        if i >= self.matrix[0] or j >= self.matrix[1]:
            return CODE_INDEX
        if (i, j) in self.received:
            return CODE_DUPLICATE
        return None

    def complete(self):
        rows, cols, trace = self.matrix
        if len(self.received) < rows * cols:
            return
        result = Factorization(rows, cols, self.received, bool(trace)).factor()
        self.results.append(result)
        self.drained += result.drain()
        self.outputs += result.drain()
        self.matrix = None
        self.received = {}
