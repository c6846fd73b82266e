#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-build/io}
threads=${THREADS:-4}
seeds=${SEEDS:-"1 2 3"}

run_unit() {
  unit=$1
  shift
  for file in "$@" "tb/unit/${unit}_tb.sv"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $unit: missing $file"
      return 1
    fi
  done
  mkdir -p "$build/$unit"
  if ! verilator --binary --timing -j "$threads" --top-module "${unit}_tb" \
      -Mdir "$build/$unit" -o "${unit}_tb" "$@" "tb/unit/${unit}_tb.sv" \
      > "$build/$unit/build.log" 2>&1; then
    echo "FAIL $unit: build, see $build/$unit/build.log"
    return 1
  fi
  for seed in $seeds; do
    log="$build/$unit/run_$seed.log"
    if ! "$build/$unit/${unit}_tb" "+verilator+seed+$seed" > "$log" 2>&1; then
      grep -E 'FAIL|Error|error' "$log" | head -20
      echo "FAIL $unit: seed $seed, see $log"
      return 1
    fi
    echo "seed $seed: $(grep -E '^FIGURE|^PASS' "$log" | tr '\n' ' ')"
  done
  return 0
}

status=0
run_unit tqr_stream_in rtl/tqr_reset.sv rtl/tqr_stream_in.sv || status=1
run_unit tqr_stream_out rtl/tqr_reset.sv rtl/tqr_stream_out.sv || status=1
run_unit tqr_scoreboard rtl/tqr_reset.sv rtl/tqr_scoreboard.sv || status=1
exit $status
