#!/usr/bin/env bash
# Expected failure of a measurement on a bad input
set -uo pipefail

if [ $# -lt 5 ] || [ "$4" != "--" ]; then
    echo "usage: $0 NAME PATTERN LOG -- COMMAND..." >&2
    exit 2
fi
name=$1
pattern=$2
log=$3
shift 4
runner=$(dirname "$0")/../../../flow/measure/run.sh

# Run the measurement, which must fail with the expected line
echo "selftest: $name, expecting '$pattern'"
if "$runner" "$log" -- "$@"; then
    echo "selftest: $name FAILED, the measurement passed on a bad input"
    exit 1
fi
line=$(grep -m1 -E "$pattern" "$log")
if [ -z "$line" ]; then
    echo "selftest: $name FAILED, the measurement failed without '$pattern', see $log"
    exit 1
fi
echo "selftest: $name caught: $line"
