#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

vectors=${1:-tests/cases}
work=build/fp_units
sim=${SIM_RUN:-tools/simulate.sh}

declare -A sources=(
  [tqr_fp_fma]="rtl/tqr_fp_fma.sv"
  [tqr_fp_add]="rtl/tqr_fp_add.sv"
  [tqr_fp_mul]="rtl/tqr_fp_mul.sv"
  [tqr_fp_sqrt_div]="rtl/tqr_fp_sqrt_div.sv"
  [tqr_scalar]="rtl/tqr_scalar.sv rtl/tqr_fp_add.sv rtl/tqr_fp_sqrt_div.sv"
)
declare -A cases=(
  [tqr_fp_fma]=fp_fma.hex
  [tqr_fp_add]=fp_add.hex
  [tqr_fp_mul]=fp_mul.hex
  [tqr_fp_sqrt_div]=fp_sqrt_div.hex
  [tqr_scalar]=fp_scalar.hex
)
units="tqr_fp_fma tqr_fp_add tqr_fp_mul tqr_fp_sqrt_div tqr_scalar"

for unit in $units; do
  if [ ! -s "$vectors/${cases[$unit]}" ]; then
    echo "missing vector file $vectors/${cases[$unit]}" >&2
    exit 1
  fi
done

passed=0
failed=0
for unit in $units; do
  mkdir -p "$work/$unit"
  read -r -a files <<< "${sources[$unit]}"
  if "$sim" "$work/$unit" "tb_$unit" "${files[@]}" "tb/unit/tb_$unit.sv" \
      "+vectors=$vectors/${cases[$unit]}" > "$work/$unit/run.log" 2>&1 \
      && grep -q " 0 failed" "$work/$unit/run.log"; then
    grep "passed" "$work/$unit/run.log"
    passed=$((passed + 1))
  else
    grep -E "FAIL|passed|Error|fatal" "$work/$unit/run.log" | head -n 12
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
