#!/bin/bash
# Simulation of a testbench: compiled and run at once, in four states.
#   tools/simulate.sh WORK TOP WORDS...
# WORDS are sources, +define+, -G and plusargs. SIM_SEED seeds the run (1 by default), and
# SIM_RANDOM_START=1 starts every register and memory from random values in place of X.
set -euo pipefail
work=$1 top=$2
shift 2
mkdir -p "$work"
options=(--top "$top" --seed "${SIM_SEED:-1}" -nospecify
         --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --cache "$work/cache")
if [ "${SIM_RANDOM_START:-0}" = 1 ]; then
    options+=(-initreg "random:${SIM_SEED:-1}")
fi
exec poppy sim "${options[@]}" "$@"
