#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run_scan_flush.sh slice|top place|final"
[ $# -eq 2 ] || { echo "$usage"; exit 1; }
case $1 in
    slice | tqr_slice) design=tqr_slice ;;
    top | tqr_engine) design=tqr_engine ;;
    *) echo "$usage"; exit 1 ;;
esac
case $2 in
    place) netlist=4_place.v ;;
    final) netlist=8_final.v ;;
    *) echo "$usage"; exit 1 ;;
esac

build=${BUILD:-build/flow}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=${SCAN_DIR:-$build/scan}/${design}_$2
mkdir -p "$out"

# NETLISTS AND CHAIN REPORTS
# The top links the routed partition, which its timing views come from.
netlists=("$build/$design/$netlist")
reports=("$build/$design/reports/scan_chains.txt")
if [ "$design" = tqr_engine ]; then
    netlists+=("$build/tqr_slice/8_final.v")
    reports+=("$build/tqr_slice/reports/scan_chains.txt")
fi
for file in "${netlists[@]}" "${reports[@]}"; do
    [ -f "$file" ] || { echo "scan $design $2: missing $file"; exit 1; }
done

# Partition chains come first in port order, two for each slice, then the top's own.
expected=$(cat "${reports[0]}")
if [ "$design" = tqr_engine ]; then
    expected="$(for slice in 0 1 2 3 4 5 6 7; do cat "${reports[1]}"; done) $expected"
fi

# CHAINS FROM THE NETLIST
python3 tests/scan/chains.py --top "$design" --expect "$expected" --table "$out/chains.txt" "${netlists[@]}" \
    | tee "$out/chains.log" || { echo "scan $design $2: chain check failed"; exit 1; }
chains=$(wc -l < "$out/chains.txt")

# CELL MODELS
# The flops and clock gates are modelled from their Liberty functions, because the kit's
# sequential models are built on UDPs that some simulators clock one flop into the next in the
# same edge. The kit ships RVT models alone, so the LVT and SLVT cells get renamed copies.
stdcell=$platform/verilog/stdcell
mkdir -p "$out/models"
models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell/empty.v")
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "scan $design $2: missing $model"; exit 1; }
    name=$(basename "$model" .v)
    for suffix in L SL; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" \
            "$model" > "$out/models/${name}_$suffix.v"
    done
done
liberty=()
for vt in LVT RVT SLVT; do
    liberty+=(--liberty "$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
python3 tests/scan/seq_models.py "${liberty[@]}" --out "$out/models/sequential.v" "${netlists[@]}"

sources=("${models[@]}" "$out"/models/*.v)
if [ "$design" = tqr_engine ]; then
    sources+=(tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv)
fi

# SHIFT
# Registers start random, so nothing is read from a chain before it has been filled.
status=0
SIM_RANDOM_START=1 ${SIM_RUN:-tools/simulate.sh} "$out/sim" scan_flush_tb \
    -GCHAINS="$chains" +define+DUT="$design" tests/scan/scan_flush_tb.sv "${sources[@]}" "${netlists[@]}" \
    +seed=1 +chains="$out/chains.txt" > "$out/run.log" 2>&1 || status=$?
grep -E '^(chain|MISMATCH|PASS|FAIL)|%Error' "$out/run.log" | head -60 || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/run.log"; then
    echo "scan $design $2: failed (exit $status), log in $out/run.log"
    exit 1
fi
echo "scan $design $2: $chains chains pass"
