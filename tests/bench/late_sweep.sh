#!/bin/bash
# test=late with the held tile (1,0) landing 2 to 17 cycles before GEQRT(0) completes, and tile
# (2,0) 2 to 21 cycles before TSQRT(1,0) completes, one cycle apart.
#   tests/bench/late_sweep.sh [PLUSARGS...]
# The locked bench sends tile (1,0) 12, 52, 92 and 132 cycles before, and tile (2,0) 8 to 15.
# Each copy here changes only the first offsets and the two-row step, so that its four two-row
# matrices cover four neighbouring offsets and its eight three-row ones eight.
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
out=${BENCH_DIR:-$build/late_sweep}
tb_dir=${TB_DIR:-tb}
status=0

for first in 2 6 10 14; do
    copy=$out/tb_$first
    rm -rf "$copy"
    mkdir -p "$out"
    cp -r "$tb_dir" "$copy"
    sed -i -e "s/localparam int LATE_FIRST = 12;/localparam int LATE_FIRST = $first;/" \
           -e "s/localparam int LATE_STEP = 40;/localparam int LATE_STEP = 1;/" \
           -e "s/localparam int CHAIN_FIRST = 8;/localparam int CHAIN_FIRST = $first;/" "$copy/tqr_tb.sv"
    if [ "$(grep -c -e "LATE_FIRST = $first;" -e "LATE_STEP = 1;" -e "CHAIN_FIRST = $first;" "$copy/tqr_tb.sv")" != 3 ]; then
        echo "late sweep: the bench's offsets were not found"
        exit 1
    fi
    echo "late sweep: offsets $first to $((first + 3)) before GEQRT(0), $first to $((first + 7)) before TSQRT(1,0)"
    TB_DIR=$copy BENCH_DIR=$out/run_$first tests/bench/run_bench.sh late "$@" || status=1
done
exit $status
