#!/bin/bash
# Runs of the top-level testbench beyond those of the sign-off bench, on the RTL.
#   tests/bench/run_bench.sh TEST [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 1 ] || { echo "usage: tests/bench/run_bench.sh TEST [PLUSARGS...]"; exit 1; }
test=$1
shift
build=${BUILD:-build/flow}
out=${BENCH_DIR:-$build/bench}/$test
mkdir -p "$out"

# SOURCES
tests/bench/sources.sh "$out/files.f" "${TB_DIR:-tb}/tqr_tb.sv"

# RUN
# Registers and memories start from random values, as in the sign-off bench.
status=0
SIM_RANDOM_START=1 ${SIM_RUN:-tools/simulate.sh} "$out" tqr_tb --timescale 1ns/1ps -f "$out/files.f" \
    "+test=$test" "$@" > "$out/run.log" 2>&1 || status=$?
grep -E '^(FIGURE|BENCH|ERROR)|records, latency' "$out/run.log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log"; then
    echo "bench $test: failed (exit $status), log in $out/run.log"
    exit 1
fi
