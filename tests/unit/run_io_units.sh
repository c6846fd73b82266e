#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
build=${BUILD_DIR:-build/io}
sim=${SIM_RUN:-tools/simulate.sh}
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
  for seed in $seeds; do
    log="$build/$unit/run_$seed.log"
    if ! SIM_SEED=$seed "$sim" "$build/$unit" "${unit}_tb" "$@" "tb/unit/${unit}_tb.sv" > "$log" 2>&1 \
        || ! grep -q '^PASS' "$log"; then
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
