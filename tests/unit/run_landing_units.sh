#!/bin/bash
# Directed tests of the landing report: the input port's and the scoreboard's with LANDING on.
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/io}
status=0

run_test() {
    local top=$1
    shift
    local out=$build/$top
    local run=0
    mkdir -p "$out"
    ${SIM_RUN:-tools/simulate.sh} "$out" "$top" "$@" "tests/unit/$top.sv" > "$out/run.log" 2>&1 || run=$?
    grep -E '^(ERROR|PASS|FAIL)' "$out/run.log" || true
    if [ "$run" -ne 0 ] || ! grep -q '^PASS' "$out/run.log"; then
        echo "$top: failed (exit $run), log in $out/run.log"
        status=1
    fi
}

run_test tqr_stream_in_landing_tb "$rtl_dir/tqr_stream_in.sv"
run_test tqr_scoreboard_landing_tb "$rtl_dir/tqr_scoreboard.sv"
exit $status
