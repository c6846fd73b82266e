#!/bin/bash
# Runs a check on a bad input: passes only when the check fails with its own failure message.
#   expect_failure.sh NAME PATTERN LOG COMMAND...
set -uo pipefail
name=$1 pattern=$2 log=$3
shift 3
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
if [ $status -eq 0 ]; then
    echo "bad input, $name: the check passed, log in $log"
    exit 1
fi
if ! grep -qE "$pattern" "$log"; then
    echo "bad input, $name: the check stopped (exit $status) without its failure message, log in $log"
    tail -5 "$log"
    exit 1
fi
echo "bad input, $name: the check failed as it must: $(grep -m1 -E "$pattern" "$log")"
