#!/bin/bash
# Usage: tools/eqcheck_mutant.sh NAME (after tests/formal/run_proof.sh NAME has made the copy)
set -euo pipefail
cd "$(dirname "$0")/.."

name=$1
work_root=${FORMAL_DIR:-build/formal}/$name
wall=${EQUIV_WALL_S:-300}
threads=${EQUIV_THREADS:-2}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
unit=tqr_slice
files="tqr_clock_gate.sv tqr_fp_add.sv tqr_fp_mul.sv tqr_fp_fma.sv tqr_row_file.sv
       tqr_operand_regs.sv tqr_slice_control.sv tqr_slice.sv"

if [ ! -d "$work_root/gate" ]; then
    echo "$name: no mutant copy under $work_root/gate"
    exit 1
fi

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work_root/eqcheck/in"
work=$(realpath "$work_root/eqcheck")

# BOTH SIDES AS GATE NETLISTS
# The kit's clock gate stays a cell, read from its Liberty, and undefined bits are set to 0.
prepare="hierarchy -top $unit; proc; flatten; memory_map; opt_clean; techmap; opt -fast; dffunmap;
         setundef -zero; setundef -undriven -zero; opt_clean"
for side in golden candidate; do
    source_dir=rtl
    [ "$side" = candidate ] && source_dir=$work_root/gate
    sources=$(for file in $files; do printf '%s ' "$source_dir/$file"; done)
    yosys -q -p "read_verilog -sv -lib tests/formal/icg_cell.v; read_slang $sources --top $unit;
                 $prepare; write_verilog -noattr -noexpr $work/in/$side.v" > "$work/$side.log"
done

# JOB
# Sequential comparison after a reset of the specification's four cycles, with registers that
# no reset sets starting alike in both designs.
cat > "$work/job.yaml" <<EOF
input_paths: [in/golden.v, in/candidate.v]
verilog_design1_top: $unit
verilog_design2_top: $unit
liberty_files: [$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
fine_cells: both
mode: reset
registers: free
golden_x: free
unset_registers: coupled
clock: clk
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
clock_gates: as_enables
control_rule: off
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

start=$SECONDS
status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | tail -1 | cut -c1-200 || true)
echo "$name: exit $status after $((SECONDS - start)) s, ${verdict:-no verdict}"
exit $status
