#!/bin/bash
# Runs of the top-level testbench beyond those of the sign-off bench, on the RTL.
#   tests/bench/run_bench.sh TEST [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/../.."

[ $# -ge 1 ] || { echo "usage: tests/bench/run_bench.sh TEST [PLUSARGS...]"; exit 1; }
test=$1
shift
build=${BUILD:-build/flow}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${BENCH_DIR:-$build/bench}/$test
mkdir -p "$out"

# SOURCES
# The RTL takes the kit's clock gate from its sequential models. RTL_DIR stands in for rtl/ and
# TB_DIR for tb/, as for a patched copy of either.
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl_dir/|"
    echo "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ls "$tb_dir"/models/*.sv
    echo "$tb_dir/tqr_tb.sv"
} > "$out/files.f"
while read -r file; do
    [ -f "$file" ] || { echo "bench $test: missing $file"; exit 1; }
done < "$out/files.f"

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
