#!/bin/bash
# The chain bench (tests/bench/chain_tb.sv) on the RTL, with trace on and off.
#   tests/bench/run_chain.sh [PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build/flow}
out=${BENCH_DIR:-$build/chain}
mkdir -p "$out"
tests/bench/sources.sh "$out/files.f" tests/bench/chain_tb.sv

status=0
for trace in 1 0; do
    log=$out/trace_$trace.log
    run=0
    SIM_RANDOM_START=1 ${SIM_RUN:-tools/simulate.sh} "$out/trace_$trace" tqr_chain_tb --timescale 1ns/1ps \
        -f "$out/files.f" "+trace=$trace" "$@" > "$log" 2>&1 || run=$?
    grep -E '^(chain|offset|FIGURE|BENCH|ERROR)' "$log" | head -40 || true
    if [ "$run" -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
        echo "chain, trace $trace: failed (exit $run), log in $log"
        status=1
    fi
done
exit $status
