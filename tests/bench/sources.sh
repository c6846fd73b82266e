#!/bin/bash
# Writes the file list of an engine-level bench and checks that every file exists.
#   tests/bench/sources.sh LIST BENCH_FILE
# The RTL takes the kit's clock gate from its sequential models. RTL_DIR stands in for rtl/ and
# TB_DIR for tb/, as for a patched copy of either.
set -euo pipefail
list=$1 bench=$2
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
{
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$rtl_dir/|"
    echo "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ls "$tb_dir"/models/*.sv
    echo "$bench"
} > "$list"
while read -r file; do
    [ -f "$file" ] || { echo "$bench: missing $file"; exit 1; }
done < "$list"
