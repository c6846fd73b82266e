import argparse
import os
import random
import sys
from collections import defaultdict

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fp32  # noqa: E402

ONE = fp32.ONE
MINUS_ZERO = fp32.MINUS_ZERO

NOP, DOT, UPDATE, NORM, ALPHA_SQ, ALPHA, SCALE, BETA, STORE = range(9)
GEQRT, TSQRT, UNMQR, TSMQR = range(4)

# Slice timing from the operation table
PART_LATENCY = 8
WRITE_LATENCY = 8
STORE_LATENCY = 2
LOAD_LATENCY = 2
LOOP = 20

# Cycles from ALPHA to SCALE in the panel kernels, standing in for the tree and the scalar unit
SCALAR_GAP = 36


class Hazard(Exception):
    pass


def tree(y):
    add = fp32.add
    return add(add(add(y[0], y[1]), add(y[2], y[3])), add(add(y[4], y[5]), add(y[6], y[7])))


def magnitude_nonzero(x):
    return x & 0x7FFFFFFF != 0


# SLICE MODEL
class SliceModel:
    """One slice as the operation table defines it, with the table's latencies."""

    def __init__(self, sid):
        self.sid = sid
        self.state = {}
        self.pending = []
        self.part = {}
        self.store = {}

    def advance(self, t):
        keep = []
        for visible, key, value in self.pending:
            if visible <= t:
                self.state[key] = value
            else:
                keep.append((visible, key, value))
        self.pending = keep

    def busy(self, key):
        return any(k == key for _, k, _ in self.pending)

    def read(self, key):
        if self.busy(key) or key not in self.state:
            raise Hazard(key)
        return self.state[key]

    def readable(self, keys):
        return all(k in self.state and not self.busy(k) for k in keys)

    def write(self, t, key, value):
        self.pending.append((t + WRITE_LATENCY, key, value))

    def rows(self, kind, r):
        two = kind & 1
        out = []
        for p in (0, 1):
            g = 2 * self.sid + p
            out.append({
                "p": p,
                "diag": g == r,
                "active": two or g >= r,
                "unit": (not two) and g == r,
                "reduced": two or g > r,
            })
        return out

    def vector_key(self, kind, r, p):
        if kind >> 1:
            return ("v", r & 1, p)
        return (1, p, r)

    def reads(self, op, kind, r, c):
        """Words that an operation reads, for the generators' hazard checks."""
        two = kind & 1
        keys = []
        for row in self.rows(kind, r):
            p = row["p"]
            if op in (DOT, UPDATE) and row["active"]:
                keys.append((1, p, c))
                if not row["unit"]:
                    keys.append(self.vector_key(kind, r, p))
                if two and row["diag"]:
                    keys.append((0, p, c))
            elif op in (NORM, SCALE) and row["reduced"]:
                keys.append((1, p, r))
            elif op in (ALPHA_SQ, ALPHA) and row["diag"]:
                keys.append((0 if two else 1, p, r))
        if op == STORE:
            slot, row, half = (c >> 2) & 1, (c >> 1) & 1, c & 1
            keys += [(slot, row, 8 * half + e) for e in range(8)]
        return keys

    def writes(self, op, kind, r, c):
        two = kind & 1
        keys = []
        for row in self.rows(kind, r):
            p = row["p"]
            if op == UPDATE and row["active"]:
                keys.append((1, p, c))
                if two and row["diag"]:
                    keys.append((0, p, c))
            elif op == SCALE and row["reduced"]:
                keys.append((1, p, r))
            elif op == BETA and row["diag"]:
                keys.append((0 if two else 1, p, r))
        return keys

    def operate(self, t, op, kind, r, c, bcast):
        """Runs one control word and returns the pair sum for the partial port, or None."""
        two = kind & 1
        products = [MINUS_ZERO, MINUS_ZERO]
        flag = False
        for row in self.rows(kind, r):
            p = row["p"]
            if op in (DOT, UPDATE) and row["active"]:
                v = ONE if row["unit"] else self.read(self.vector_key(kind, r, p))
                x = self.read((1, p, c))
                if op == DOT:
                    addend = self.read((0, p, c)) if two and row["diag"] else MINUS_ZERO
                    products[p] = fp32.fma(v, x, addend)
                else:
                    self.write(t, (1, p, c), fp32.fma(fp32.neg(v), bcast, x))
                    if two and row["diag"]:
                        a = self.read((0, p, c))
                        self.write(t, (0, p, c), fp32.add(a, fp32.neg(bcast)))
            elif op == NORM and row["reduced"]:
                x = self.read((1, p, r))
                products[p] = fp32.fma(x, x, MINUS_ZERO)
                flag = flag or magnitude_nonzero(x)
            elif op in (ALPHA_SQ, ALPHA) and row["diag"]:
                alpha = self.read((0 if two else 1, p, r))
                products[p] = fp32.fma(alpha, alpha if op == ALPHA_SQ else ONE, MINUS_ZERO)
            elif op == SCALE and row["reduced"]:
                x = self.read((1, p, r))
                self.write(t, (1, p, r), fp32.fma(x, bcast, MINUS_ZERO))
            elif op == BETA and row["diag"]:
                self.write(t, (0 if two else 1, p, r), bcast)
        if op in (DOT, NORM, ALPHA_SQ, ALPHA):
            y = fp32.add(products[0], products[1])
            self.part[t + PART_LATENCY] = (y, flag)
            return y
        if op == STORE:
            group = c & 7
            words = [self.read(key) for key in self.reads(STORE, kind, r, c)]
            self.store[t + STORE_LATENCY] = (group, words)
        return None

    def load(self, t, tag, words):
        if tag & 0x80:
            r = (tag >> 3) & 15
            keys = [("v", r & 1, (tag >> 1) & 1)]
            values = [words[r % 8]]
        else:
            slot, row, half = (tag >> 2) & 1, (tag >> 1) & 1, tag & 1
            keys = [(slot, row, 8 * half + e) for e in range(8)]
            values = words
        if any(self.busy(k) for k in keys):
            raise Hazard(keys)
        for key, value in zip(keys, values):
            self.pending.append((t + LOAD_LATENCY, key, value))

    def reset(self):
        """Forgets every stored value and every write in flight."""
        self.pending = []
        self.state = {}

    def drop_killed(self, low):
        """Removes the outputs of operations that a low rst_n kills inside the partition.

        An operation in cycle u reaches the partial port only if rst_n was high in cycles u-1 to
        u+6, and a STORE reaches the bank port only if it was high in u-1 and u.
        """
        self.part = {t: v for t, v in self.part.items()
                     if not any(u in low for u in range(t - PART_LATENCY - 1, t - 1))}
        self.store = {t: v for t, v in self.store.items()
                      if not any(u in low for u in range(t - STORE_LATENCY - 1, t - 1))}


# CASE RECORDS
class Cycle:
    def __init__(self):
        self.rst_n = 1
        self.ctl = None
        self.load = None
        self.bcast = None
        self.check = True


def write_case(path, runs, note):
    """runs: list of (slice model, list of Cycle), one after another in the file."""
    lines = ["// Generated by tests/unit/gen_slice_vectors.py: " + note]
    checked = 0
    for model, cycles in runs:
        entries = []
        for t, cycle in enumerate(cycles):
            part = model.part.get(t)
            store = model.store.get(t)
            op, kind, r, c = cycle.ctl if cycle.ctl is not None else (0, 0, 0, 0)
            tag = cycle.load[0] if cycle.load is not None else 0
            flags_in = (cycle.rst_n | (cycle.ctl is not None) << 1 | (cycle.load is not None) << 2
                        | (cycle.bcast is not None) << 3)
            flags_out = ((part is not None) | bool(part and part[1]) << 1 | (store is not None) << 2
                         | cycle.check << 3)
            record = (flags_in | model.sid << 4 | op << 8 | kind << 12 | r << 16 | c << 20 | tag << 24
                      | (cycle.bcast or 0) << 32 | flags_out << 64
                      | (store[0] if store else 0) << 68 | (part[0] if part else 0) << 72)
            data = []
            if cycle.load is not None:
                data.append(words_hex(cycle.load[1]))
            if store is not None:
                data.append(words_hex(store[1]))
            quiet = not data and cycle.ctl is None and part is None and cycle.bcast is None
            checked += cycle.check
            last = entries[-1] if entries else None
            if quiet and last and last[3] and last[0] == record and last[1] < 0xFFFF:
                last[1] += 1
            else:
                entries.append([record, 1, data, quiet])
        for record, count, data, _ in entries:
            lines.append("%04x%026x" % (count, record))
            lines.extend(data)
    lines.append("0" * 30)
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")
    return checked


def words_hex(words):
    return "".join("%08x" % w for w in reversed(words))


def power_up(cycles, length=4):
    """Reset from power-up; the outputs are known from the third cycle on.

    The partition registers rst_n, so it ignores its inputs in the first cycle after it rises.
    """
    for t in range(length):
        cycle = Cycle()
        cycle.rst_n = 0
        cycle.check = t >= 2
        cycles.append(cycle)
    cycles.append(Cycle())


# ENGINE MODEL FOR KERNEL CASES
class Kernel:
    """Control words, loads and broadcasts of one kernel, as a sequencer could issue them."""

    def __init__(self, kind):
        self.kind = kind
        self.ctl = {}
        self.loads = defaultdict(dict)
        self.parts = {}
        self.dot_cycle = {}
        self.last = 0

    def issue(self, t, op, r=0, c=0, bcast=None):
        if t in self.ctl:
            raise ValueError("two control words in cycle %d" % t)
        self.ctl[t] = (op, r, c, bcast)
        self.last = max(self.last, t)

    def free(self, t):
        while t in self.ctl:
            t += 1
        return t

    def load(self, t, tiles_of_slice):
        """tiles_of_slice(s) gives (tag, eight words) for slice s."""
        for s in range(8):
            self.loads[t][s] = tiles_of_slice(s)
        self.last = max(self.last, t)

    def run(self, tail=12):
        models = [SliceModel(s) for s in range(8)]
        streams = [[] for _ in range(8)]
        for s in range(8):
            power_up(streams[s])
        base = len(streams[0])
        end = self.last + tail
        for t in range(end):
            for m in models:
                m.advance(t + base)
            control = self.ctl.get(t)
            bcast = None
            if control is not None:
                op, r, c, fn = control
                bcast = fn(self) if fn is not None else None
                y = [m.operate(t + base, op, self.kind, r, c, bcast) for m in models]
                if op in (DOT, NORM, ALPHA_SQ, ALPHA):
                    self.parts[t] = y
            for s, m in enumerate(models):
                cycle = Cycle()
                if control is not None:
                    cycle.ctl = (control[0], self.kind, control[1], control[2])
                    cycle.bcast = bcast
                if s in self.loads.get(t, {}):
                    tag, words = self.loads[t][s]
                    m.load(t + base, tag, words)
                    cycle.load = (tag, words)
                streams[s].append(cycle)
        for m in models:
            m.advance(end + base + WRITE_LATENCY)
        return models, streams

    def sum(self, t):
        return tree(self.parts[t])


def row_words(tile, s, row, half):
    return [tile[2 * s + row][8 * half + e] for e in range(8)]


def load_tiles(kernel, t, slots):
    """Loads every word of the given slots, one bank word a cycle, and returns the next cycle."""
    for slot, tile in slots:
        for row in (0, 1):
            for half in (0, 1):
                tag = slot << 2 | row << 1 | half
                kernel.load(t, lambda s, tile=tile, tag=tag, row=row, half=half:
                            (tag, row_words(tile, s, row, half)))
                t += 1
    return t


def load_vector(kernel, t, refl_tile, r, row):
    tag = 0x80 | r << 3 | row << 1 | (r >> 3)
    kernel.load(t, lambda s: (tag, row_words(refl_tile, s, row, r >> 3)))


def store_all(kernel, t, slots):
    for slot in slots:
        for row in (0, 1):
            for half in (0, 1):
                t = kernel.free(t)
                kernel.issue(t, STORE, 0, slot << 2 | row << 1 | half)
                t += 1


def update_kernel(kind, top, bottom, refl_tile, tau):
    """UNMQR (top is None) or TSMQR on the issue schedule D(q) = H + 8 floor(q/4) + q mod 4."""
    kernel = Kernel(kind)
    slots = [(1, bottom)] if top is None else [(0, top), (1, bottom)]
    t = load_tiles(kernel, 0, slots)
    for row in (0, 1):
        load_vector(kernel, t, refl_tile, 0, row)
        t += 1
    head = t + LOAD_LATENCY - 1

    def dot_time(q):
        return head + 8 * (q // 4) + q % 4

    for q in range(256):
        r, c = divmod(q, 16)
        kernel.issue(dot_time(q), DOT, r, c)
        kernel.dot_cycle[(r, c)] = dot_time(q)
        kernel.issue(dot_time(q) + LOOP, UPDATE, r, c,
                     lambda k, r=r, c=c: fp32.mul(tau[r], k.sum(k.dot_cycle[(r, c)])))

    # Reflector r+2 reuses the registers of r once the last update of r has issued. Odd
    # reflectors load as late as allowed and even ones as early, to test both window edges.
    for r in range(1, 16):
        first_use = dot_time(16 * r)
        last_user = dot_time(16 * (r - 2) + 15) + LOOP if r >= 2 else 0
        times = [first_use - 3, first_use - 2] if r % 2 else [last_user + 1, last_user + 2]
        for row, when in zip((0, 1), times):
            load_vector(kernel, when, refl_tile, r, row)

    # Each half of the tile is stored as soon as its last update has landed
    slot_list = [s for s, _ in slots]
    for half in (0, 1):
        t = dot_time(16 * 15 + 8 * half + 7) + LOOP + WRITE_LATENCY
        for slot in slot_list:
            for row in (0, 1):
                t = kernel.free(t)
                kernel.issue(t, STORE, 0, slot << 2 | row << 1 | half)
                t += 1
    return kernel


def panel_kernel(kind, top, bottom):
    """GEQRT (top is None) or TSQRT, column after column as the operation sequences give."""
    kernel = Kernel(kind)
    slots = [(1, bottom)] if top is None else [(0, top), (1, bottom)]
    t = load_tiles(kernel, 0, slots) + LOAD_LATENCY - 1
    kernel.reflectors = {}
    for r in range(16):
        kernel.issue(t, NORM, r)
        kernel.issue(t + 1, ALPHA_SQ, r)
        kernel.issue(t + 2, ALPHA, r)
        norm_t, alpha_t = t, t + 2

        def reflector(k, r=r, norm_t=norm_t, alpha_t=alpha_t):
            if r not in k.reflectors:
                k.reflectors[r] = fp32.reflector(k.sum(alpha_t), k.sum(norm_t), k.sum(alpha_t - 1))
            return k.reflectors[r]

        scale_t = t + 2 + SCALAR_GAP
        kernel.issue(scale_t, SCALE, r, 0, lambda k, f=reflector: f(k)[2])
        kernel.issue(scale_t + 1, BETA, r, 0, lambda k, f=reflector: f(k)[0])
        start = scale_t + WRITE_LATENCY
        next_t = scale_t + 2
        for i, c in enumerate(range(r + 1, 16)):
            d = start + 8 * (i // 4) + i % 4
            kernel.issue(d, DOT, r, c)
            kernel.dot_cycle[(r, c)] = d
            kernel.issue(d + LOOP, UPDATE, r, c,
                         lambda k, r=r, c=c, f=reflector: fp32.mul(f(k)[1], k.sum(k.dot_cycle[(r, c)])))
            if c == r + 1:
                next_t = max(next_t, d + LOOP + WRITE_LATENCY)
            next_t = max(next_t, d + LOOP + 1)
        t = next_t
    store_all(kernel, kernel.last + WRITE_LATENCY, [s for s, _ in slots])
    return kernel


# TILE VALUES
def random_tile(rng, scale=1.0):
    return [[fp32.from_float(rng.gauss(0.0, scale)) for _ in range(16)] for _ in range(16)]


def tile_from(models, slot):
    tile = [[0] * 16 for _ in range(16)]
    for m in models:
        for p in (0, 1):
            for c in range(16):
                tile[2 * m.sid + p][c] = m.state[(slot, p, c)]
    return tile


def as_array(tile):
    return np.array([[fp32.to_float(x) for x in row] for row in tile], dtype=np.float64)


def check_r(name, r_model, matrix):
    """The model's R must match a double-precision QR up to the sign of each row."""
    r_ref = np.linalg.qr(matrix, mode="r")
    n = r_ref.shape[1]
    err = np.max(np.abs(np.abs(np.triu(r_model[:n])) - np.abs(r_ref[:n])))
    bound = 1e-4 * np.max(np.abs(r_ref))
    if not err <= bound:
        raise SystemExit("%s: model R differs from numpy by %g (bound %g)" % (name, err, bound))


# RANDOM OPERATION CASE
SPECIALS = [0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFC12345,
            0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, ONE, 0xBF800000]


def random_value(rng):
    pick = rng.random()
    if pick < 0.08:
        return rng.choice(SPECIALS)
    if pick < 0.12:
        return rng.getrandbits(32)
    exponent = rng.randint(100, 154)
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def random_case(rng, sid, length, resets):
    model = SliceModel(sid)
    cycles = []
    power_up(cycles)
    low = set()
    for start, width in resets:
        low.update(range(start, start + width))
    reset_end = {start + width for start, width in resets}
    ops = [DOT] * 6 + [UPDATE] * 6 + [NORM, ALPHA_SQ, ALPHA, SCALE, BETA] * 2 + [STORE] * 2
    for t in range(len(cycles), length):
        model.advance(t)
        cycle = Cycle()
        if t in low:
            cycle.rst_n = 0
            model.reset()
            # Anything driven while the partition is in reset must vanish.
            if rng.random() < 0.7:
                cycle.ctl = (rng.choice(ops), rng.randrange(4), rng.randrange(16), rng.randrange(16))
                cycle.bcast = random_value(rng)
            cycles.append(cycle)
            continue
        if t in reset_end:
            # The partition's own reset register still holds reset in this cycle.
            cycle.ctl = (rng.choice(ops), rng.randrange(4), rng.randrange(16), rng.randrange(16))
            cycle.load = (rng.randrange(256), [random_value(rng) for _ in range(8)])
            cycle.bcast = random_value(rng)
            cycles.append(cycle)
            continue

        # LOAD
        known = len(model.state)
        if rng.random() < (0.9 if known < 60 else 0.25):
            if rng.random() < 0.7:
                tag = rng.randrange(8)
            else:
                tag = 0x80 | rng.randrange(16) << 3 | rng.randrange(2) << 1 | rng.randrange(2) << 2 \
                    | rng.randrange(2)
            words = [random_value(rng) for _ in range(8)]
            try:
                model.load(t, tag, words)
                cycle.load = (tag, words)
            except Hazard:
                pass

        # CONTROL WORD
        for _ in range(8):
            if rng.random() < 0.03:
                cycle.ctl = (rng.randrange(9, 16), rng.randrange(4), rng.randrange(16), rng.randrange(16))
                break
            op = rng.choice(ops)
            kind = rng.randrange(4)
            r = rng.randrange(16)
            c = rng.randrange(16)
            if not model.readable(model.reads(op, kind, r, c)):
                continue
            if any(model.busy(k) for k in model.writes(op, kind, r, c)):
                continue
            bcast = random_value(rng) if op in (UPDATE, SCALE, BETA) else None
            model.operate(t, op, kind, r, c, bcast)
            cycle.ctl = (op, kind, r, c)
            cycle.bcast = bcast
            break
        if cycle.bcast is None and rng.random() < 0.2:
            cycle.bcast = random_value(rng)
        cycles.append(cycle)
    for t in range(length, length + 12):
        cycles.append(Cycle())
    model.advance(length + 20)
    model.drop_killed(low)
    return model, cycles


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write the row slice's unit test cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--seed", type=int, default=2024)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # A 2 x 2 tile matrix factored by the four kernels of step 0, with a zero below the diagonal
    # of column 3 of the diagonal tile, so that one reflector is the identity.
    a00, a01, a10, a11 = (random_tile(rng) for _ in range(4))
    for g in range(4, 16):
        a00[g][3] = 0
    matrix = np.block([[as_array(a00), as_array(a01)], [as_array(a10), as_array(a11)]])

    cases = []
    geqrt = panel_kernel(GEQRT, None, a00)
    models, streams = geqrt.run()
    v00 = tile_from(models, 1)
    tau00 = [geqrt.reflectors[r][1] for r in range(16)]
    check_r("GEQRT", as_array(v00), as_array(a00))
    cases.append(("slice_geqrt", "GEQRT(0) on a tile with one zero sub-column", models, streams))

    unmqr = update_kernel(UNMQR, None, a01, v00, tau00)
    models, streams = unmqr.run()
    r01 = tile_from(models, 1)
    cases.append(("slice_unmqr", "UNMQR(0,1) with the reflectors of GEQRT(0)", models, streams))

    tsqrt = panel_kernel(TSQRT, v00, a10)
    models, streams = tsqrt.run()
    r00 = tile_from(models, 0)
    v10 = tile_from(models, 1)
    tau10 = [tsqrt.reflectors[r][1] for r in range(16)]
    check_r("TSQRT", np.vstack([np.triu(as_array(r00)), np.zeros((16, 16))]),
            np.vstack([np.triu(as_array(v00)), as_array(a10)]))
    cases.append(("slice_tsqrt", "TSQRT(1,0) on the R of GEQRT(0)", models, streams))

    tsmqr = update_kernel(TSMQR, r01, a11, v10, tau10)
    models, streams = tsmqr.run()
    r01_final = tile_from(models, 0)
    a11_final = tile_from(models, 1)
    cases.append(("slice_tsmqr", "TSMQR(1,0,1) with the reflectors of TSQRT(1,0)", models, streams))

    # The first tile row of R must match a QR of the whole 32 x 32 matrix, and a QR of the
    # updated trailing tile must give the rest.
    top_rows = np.hstack([np.triu(as_array(r00)), as_array(r01_final)])
    r_ref = np.linalg.qr(matrix, mode="r")
    err = np.max(np.abs(np.abs(top_rows) - np.abs(r_ref[:16])))
    if not err <= 1e-4 * np.max(np.abs(r_ref)):
        raise SystemExit("step 0: model R differs from numpy by %g" % err)
    err = np.max(np.abs(np.abs(np.linalg.qr(as_array(a11_final), mode="r")) - np.abs(r_ref[16:, 16:])))
    if not err <= 1e-4 * np.max(np.abs(r_ref)):
        raise SystemExit("step 0: trailing tile differs from numpy by %g" % err)

    os.makedirs(args.out, exist_ok=True)
    for name, note, models, streams in cases:
        path = os.path.join(args.out, name + ".hex")
        checked = write_case(path, list(zip(models, streams)), note + ", slices 0 to 7")
        print("%s: %d cycles" % (path, checked))

    runs = []
    for sid in range(8):
        length = 1000
        resets = [(rng.randrange(250, 450), rng.choice((1, 2, 4))), (rng.randrange(600, 850), 1)]
        runs.append(random_case(rng, sid, length, resets))
    path = os.path.join(args.out, "slice_random.hex")
    checked = write_case(path, runs, "random operations, loads and resets, slices 0 to 7")
    print("%s: %d cycles" % (path, checked))


if __name__ == "__main__":
    main()
