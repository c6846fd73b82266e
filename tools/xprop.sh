#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
rtl_dir=${RTL_DIR:-rtl}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
stdcell=$platform/verilog/stdcell
level=rtl
if [ $# -gt 0 ] && [[ $1 != +* ]]; then
    level=$1
    shift
fi
out=${XPROP_DIR:-$build/xprop}/$level
mkdir -p "$out"

# SOURCES
# The RTL takes the kit's clock gate from its sequential models. A netlist takes every model,
# and its LVT and SLVT cells get copies of the RVT models under their own names, because the
# kit ships RVT models alone.
if [ "$level" = rtl ]; then
    {
        ls "$rtl_dir"/*.sv
        echo "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    } > "$out/files.f"
else
    mkdir -p "$out/models"
    models=("$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v")
    for model in "${models[@]}"; do
        name=$(basename "$model" .v)
        for suffix in L SL; do
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
                "$model" > "$out/models/${name}_$suffix.v"
        done
    done
    {
        ls "${models[@]}" "$out"/models/*.v
        ls "$build"/tqr_slice/[0-9]_"$level".v "$build"/tqr_engine/[0-9]_"$level".v 2>/dev/null
    } > "$out/files.f" || { echo "xprop: no $level netlists under $build"; exit 1; }
fi
{
    ls tb/models/*.sv
    echo tests/xprop/tqr_xprop_tb.sv
} >> "$out/files.f"
while read -r file; do
    [ -f "$file" ] || { echo "xprop: missing $file"; exit 1; }
done < "$out/files.f"

# RUN
# Registers and memories start unknown, as at power-up. Words that begin with + go to the bench.
status=0
THREADS=4 tools/simulate.sh "$out" tqr_xprop_tb -f "$out/files.f" "$@" > "$out/run.log" 2>&1 || status=$?
grep -iE '^(PASS|FAIL|ERROR|FATAL)|unknown cycles' "$out/run.log" | head -40 || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/run.log"; then
    echo "xprop $level: failed (exit $status), log in $out/run.log"
    exit 1
fi
