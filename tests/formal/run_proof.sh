#!/bin/bash
# Usage: tests/formal/run_proof.sh NAME [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/../.."

name=$1
rtl=${2:-rtl}
here=tests/formal
work=${FORMAL_DIR:-build/formal}/$name
time_limit=${FORMAL_TIME_S:-300}

# PROOFS
# Each names its unit, its miter, the patch that makes the copy, and the registers of the copy
# that may differ from the design (the region). Nets under share are taken from the design with
# their equality proved, and nets under cut become free inputs of both copies.
slice_files="tqr_clock_gate.sv tqr_fp_add.sv tqr_fp_mul.sv tqr_fp_fma.sv tqr_row_file.sv
             tqr_operand_regs.sv tqr_slice_control.sv tqr_slice.sv"
sequencer_files="tqr_loop_monitor.sv tqr_panel_schedule.sv tqr_update_schedule.sv tqr_sequencer.sv"
defines=""
region=()
share=()
cut=()
case $name in
    m105|m105_bad)
        unit=tqr_slice; files=$slice_files; miter=slice_miter
        patch=mutants/m105.patch; [ "$name" = m105_bad ] && patch=bad/delay_bit.patch
        region=(u_control.delay_stage 'g_delay*'); share=(adder_a adder_b); cut=(top_word product) ;;
    m100_sequencer|m100_sequencer_bad)
        unit=tqr_sequencer; files=$sequencer_files; miter=sequencer_miter
        patch=mutants/m100.patch; [ "$name" = m100_sequencer_bad ] && patch=bad/alpha_col.patch
        region=(word_valid ctl_west_valid ctl_east_valid) ;;
    m100_slice|m100_slice_bad)
        unit=tqr_slice; files=$slice_files; miter=slice_miter; patch=""
        defines="-DIDLE_VALID"; [ "$name" = m100_slice_bad ] && defines="-DIDLE_VALID -DIDLE_OP=1"
        region=(op_valid) ;;
    m98_window|m98_window_bad)
        unit=tqr_slice; files=$slice_files; miter=slice_miter; patch=mutants/m98.patch
        defines="-DPART_WINDOW=5"; [ "$name" = m98_window_bad ] && defines="-DPART_WINDOW=4"
        region=(u_control.part_stage u_control.adder_from_products 'u_pair_adder.s1_*' u_pair_adder.sum u_pair_adder.x_ext u_pair_adder.result)
        cut=(product top_word) ;;
    m98_partition)
        unit=tqr_slice; files=$slice_files; miter=slice_miter; patch=mutants/m98.patch
        region=(u_control.part_stage) ;;
    m90_partition)
        unit=tqr_slice; files=$slice_files; miter=slice_miter; patch=mutants/m90.patch
        region=('*') ;;
    *)
        echo "formal: no proof named $name"; exit 2 ;;
esac

rm -rf "$work" && mkdir -p "$work/gate"
start=$(date +%s)

# MUTANT COPY
for file in $files; do cp "$rtl/$file" "$work/gate/"; done
if [ -n "$patch" ]; then
    patch -s -d "$work/gate" -p2 < "$here/$patch"
fi

# MITER
gold_files=$(for file in $files; do printf '%s ' "$rtl/$file"; done)
gate_files=$(for file in $files; do printf '%s ' "$work/gate/$file"; done)
prepare="hierarchy -top $unit; proc; flatten; memory_map; opt_clean; techmap; opt_clean; dffunmap; setundef -zero; setundef -undriven -zero; opt_clean"
cat > "$work/miter.ys" <<EOF
read_verilog -sv -lib $here/icg_cell.v
read_slang $gold_files --top $unit
$prepare
rename $unit formal_gold
design -stash gold
read_verilog -sv -lib $here/icg_cell.v
read_slang $gate_files --top $unit
$prepare
rename $unit formal_gate
design -stash gate
read_verilog -sv -lib $here/icg_cell.v
design -copy-from gold -as formal_gold formal_gold
design -copy-from gate -as formal_gate formal_gate
read_verilog -sv $defines $here/$miter.sv
hierarchy -top $miter
proc; flatten; techmap; opt_clean; dffunmap; opt_clean
write_json $work/miter.json
EOF
yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null

region_args=()
for pattern in "${region[@]}"; do region_args+=(--region "$pattern"); done
for net in "${share[@]}"; do region_args+=(--share "$net"); done
for net in "${cut[@]}"; do region_args+=(--cut "$net"); done
python3 "$here/product.py" "$work/miter.json" "$work/product.json" --top "$miter" \
    --report "$work/registers.txt" "${region_args[@]}" | tee "$work/product.log"

yosys -q -l "$work/aiger.log" -p "read_json $work/product.json; hierarchy -top $miter; opt_clean; \
    aigmap; opt_clean; write_aiger -zinit -map $work/product.aim $work/product.aig" > /dev/null

# PROOF
# Sequential equivalence of the product's output with 0: signal correspondence by induction,
# then interpolation and property directed reachability on what is left. A counterexample, a
# time-out or any other answer fails the proof.
set +e
timeout "$time_limit" yosys-abc -c "read_aiger $work/product.aig; print_stats; dprove -v -T $time_limit; write_cex -n $work/cex.txt" \
    > "$work/proof.log" 2>&1
status=$?
set -e
seconds=$(( $(date +%s) - start ))
closed=$(grep -E -m1 "proved using|Latches = +0\. Nodes = +0\.|Verification of invariant" "$work/proof.log" | sed -e 's/^ *//' -e 's/ *Time.*//' || true)

if [ $status -eq 0 ] && grep -q "Networks are equivalent" "$work/proof.log"; then
    echo "formal $name: PROVED in $seconds s ($closed)"
    exit 0
elif grep -qi "Networks are not equivalent" "$work/proof.log"; then
    echo "formal $name: FAILED, counterexample: $(grep -m1 'was asserted in frame' "$work/proof.log" | sed 's/ *Time.*//')"
    exit 1
else
    echo "formal $name: FAILED, undecided after $seconds s (exit $status), see $work/proof.log"
    exit 1
fi
