#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/flow}
rtl_dir=${RTL_DIR:-rtl}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work_root=${EQUIV_DIR:-$build/equiv}
wall=${EQUIV_WALL_S:-900}
threads=${EQUIV_THREADS:-4}
designs=${1:-"tqr_slice tqr_engine"}
stages=${2:-"synth place"}

# SLOW-CORNER CELL LIBRARIES
# Every threshold flavour is listed, since repair after placement may use any of them.
cell_libs=()
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
        cell_libs+=("$(realpath -e "$platform/lib/NLDM/asap7sc7p5t_$group")")
    done
done

failed=0

for design in $designs; do
    # Macros and partitions of the level, from its flow settings
    parts=$(tclsh <<< "source flow/$design.cfg.tcl; puts \"\$macros;\$blocks\"")
    libs=("${cell_libs[@]}")
    for macro in ${parts%;*}; do
        libs+=("$(realpath -e "$platform/lib/NLDM/$macro.lib")")
    done
    for block in ${parts#*;}; do
        libs+=("$(realpath -e "$build/$block/abstract/${block}_SS.lib")")
    done
    lib_args=()
    for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

    for stage in $stages; do
        netlist=$(ls "$build/$design"/[0-9]_"$stage".v 2>/dev/null | head -1 || true)
        synthesized=$build/$design/1_synth.v
        hints=$build/$design/synth/stages
        if [ -z "$netlist" ] || [ ! -d "$hints" ]; then
            echo "$design $stage: no netlist or synthesis stages under $build/$design"
            failed=1
            continue
        fi

        # The stages guide the proof only for the netlist of their own synthesis run. Against
        # any other the search finds no register pairs and ends undecided after many minutes.
        if [ "$netlist" -ot "$synthesized" ]; then
            echo "$design $stage: $netlist is older than $synthesized, rerun the flow first"
            failed=1
            continue
        fi

        # eqcheck refuses paths through symbolic links and inputs in its own folder
        mkdir -p "$work_root/$design/$stage"
        work=$(realpath "$work_root/$design/$stage")
        rm -rf "$work/in" "$work/out"
        mkdir -p "$work/in" "$work/out"
        cp -r "$hints" "$work/in/stages"

        # REFERENCE AND NETLIST
        # Scan is inserted after synthesis: scan_out leaves the reference and becomes an internal
        # wire in the copy of the netlist, and scan_en is held at 0 in the job.
        scan_args=()
        if [ "$stage" = synth ]; then
            cp "$netlist" "$work/in/net.v"
        else
            scan_args=(--remove-port scan_out)
            perl -0pe 's/\n\s*scan_out,//; s/,\s*scan_out\s*\)/)/;
                       s/^(\s*)output(\s*(\[[^\]]*\])?\s*scan_out\s*;)/$1wire$2/m' \
                "$netlist" > "$work/in/net.v"
        fi
        if ! gatesyn ref --top "$design" "${lib_args[@]}" "${scan_args[@]}" \
                -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
                "$rtl_dir"/*.sv > "$work/out/ref.log" 2>&1; then
            tail -20 "$work/out/ref.log"
            echo "$design $stage: no reference from $rtl_dir"
            failed=1
            continue
        fi

        # JOB
        # Tap, fill and decap cells have no function and no Liberty model.
        physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$work/in/net.v" | tr -d ' ' | sort -u | paste -sd, - || true)
        {
            echo "input_paths:"
            echo "  - ['in/ref.v', 'in/ref.v.boxes']"
            echo "  - ['in/net.v', 'in/ref.v.boxes']"
            echo "verilog_design1_top: $design"
            echo "verilog_design2_top: $design"
            printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
            echo "mode: replace"
            echo "golden_x: free"
            echo "coarse_cells: true"
            echo "clock: [clk]"
            echo "hints: [in/stages]"
            [ "$stage" = synth ] || echo "constants: {scan_en: 0}"
            [ -z "$physical" ] || echo "ignored_cells: [$physical]"
            echo "threads: $threads"
            echo "budget_wall_s: $wall"
            echo "report_json: out/report.json"
            echo "log_file: out/eqcheck.log"
        } > "$work/job.yaml"

        # PROOF
        start=$SECONDS
        status=0
        (cd "$work" && eqcheck --config job.yaml > out/eqcheck.out 2>&1) || status=$?
        seconds=$((SECONDS - start))
        verdict=$(grep -o 'Verdict: .*' "$work/out/eqcheck.out" | tail -1 | cut -c1-160 || true)
        echo "$design $stage: exit $status after $seconds s, ${verdict:-no verdict}"
        [ "$status" -eq 0 ] || failed=1
    done
done

exit $failed
