#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${BUILD:-build}/engine_smoke
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# Case files from the reference model. A 1x1 and a 2x2 matrix are sent with
# their tiles in reverse order, and each kernel's latency and loop is expected.
python3 - "$out" <<'EOF'
import random
import sys

sys.path.insert(0, "model")
import tqr_model as model
from fp32 import from_float

out = sys.argv[1]
random.seed(11)

# Scalar unit, cycles from start to done
LATENCY_SKIP = 2
LATENCY_FULL = 49

LOOP = 20
PANEL_BASE = {model.GEQRT: 1005, model.TSQRT: 1006}
UPDATE_LATENCY = {model.UNMQR: 552, model.TSMQR: 553}


def write_beats(name, beats):
    with open("%s/%s" % (out, name), "w") as f:
        for beat in beats:
            f.write(model.beat_line(beat) + "\n")


for number, (rows, cols) in enumerate([(1, 1), (2, 2)]):
    tiles = {}
    for i in range(rows):
        for j in range(cols):
            tiles[i, j] = [[from_float(random.uniform(-1.0, 1.0)) for _ in range(16)]
                           for _ in range(16)]

    beats = model.config_packet(rows, cols, trace=True)
    for i, j in sorted(tiles, reverse=True):
        beats += model.tile_packet(i, j, tiles[i, j])
    write_beats("in%d.hex" % number, beats)

    # Count the zero sums of squares of each panel kernel on the way.
    factorization = model.Factorization(rows, cols, tiles, trace=True)
    generate = model.reflector
    lines = []
    for kernel in factorization.kernels:
        zero = []

        def reflector(alpha, sigma, alpha_sq):
            zero.append(sigma & 0x7F800000 == 0)
            return generate(alpha, sigma, alpha_sq)

        model.reflector = reflector
        factorization.run(kernel)
        model.reflector = generate
        if kernel.kind in PANEL_BASE:
            latency = PANEL_BASE[kernel.kind] + sum(
                LATENCY_SKIP if skip else LATENCY_FULL for skip in zero)
        else:
            latency = UPDATE_LATENCY[kernel.kind]
        word = model.kernel_word(kernel, 0) | latency << 32 | LOOP << 48
        lines.append("%016X\n" % word)

    with open("%s/kernels%d.hex" % (out, number), "w") as f:
        f.writelines(lines)
    write_beats("out%d.hex" % number, factorization.drain())
EOF

# Simulation
status=0
${SIM_RUN:-tools/simulate.sh} "$out/sim" tqr_engine_smoke_tb \
  rtl/*.sv tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/unit/tqr_engine_smoke_tb.sv +cases="$out" > "$out/run.log" 2>&1 || status=$?
grep -v warning "$out/run.log" | tail -12
[ "$status" -eq 0 ] && grep -q '^PASS' "$out/run.log"
