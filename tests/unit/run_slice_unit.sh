#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}/slice/unit
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
cell_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
cases="geqrt tsqrt unmqr tsmqr random"

for file in "$cell_models" tests/unit/gen_slice_vectors.py; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
for name in $cases; do
    if [ ! -f "tests/cases/slice_$name.hex" ]; then
        echo "FAIL: tests/cases/slice_$name.hex is missing"
        exit 1
    fi
done

# The committed vectors must be what the generator writes now.
mkdir -p "$build/cases"
python3 tests/unit/gen_slice_vectors.py --out "$build/cases" > /dev/null
for name in $cases; do
    if ! cmp -s "tests/cases/slice_$name.hex" "$build/cases/slice_$name.hex"; then
        echo "FAIL: tests/cases/slice_$name.hex differs from the generator's output"
        exit 1
    fi
done

sim=${SIM_RUN:-tools/simulate.sh}
sources=(tb/unit/tqr_slice_unit_tb.sv
         rtl/tqr_slice.sv rtl/tqr_slice_control.sv rtl/tqr_row_file.sv rtl/tqr_operand_regs.sv
         rtl/tqr_clock_gate.sv rtl/tqr_fp_fma.sv rtl/tqr_fp_add.sv "$cell_models")

passed=0
failed=0
for name in $cases; do
    if "$sim" "$build/sim" tqr_slice_unit_tb "${sources[@]}" "+case=tests/cases/slice_$name.hex" \
        > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        grep -m 10 "MISMATCH\|FAIL" "$build/$name.log" || tail -5 "$build/$name.log"
    fi
    grep -m 1 "cycles," "$build/$name.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
