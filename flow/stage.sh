#!/usr/bin/env bash
# Flow stage runner
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 BUILD STAGE [-i FILE]... [-s NAME=VALUE]... [-o FILE]... -- COMMAND..." >&2
    exit 2
fi
build=$1
stage=$2
shift 2

inputs=()
settings=()
outputs=()
while [ $# -gt 0 ]; do
    case $1 in
        -i) inputs+=("$2"); shift 2 ;;
        -s) settings+=("$2"); shift 2 ;;
        -o) outputs+=("$2"); shift 2 ;;
        --) shift; break ;;
        *) echo "$stage: unknown option $1" >&2; exit 2 ;;
    esac
done
if [ $# -eq 0 ]; then
    echo "$stage: no command given" >&2
    exit 2
fi

# Hash inputs, settings and command
missing=0
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "$stage: input $file is missing" >&2
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1

# The stamp holds a hash of content, never of dates, because a fresh checkout
# gets new dates while build/ is kept.
stamp=$build/$stage.stamp
hash=$(
    {
        for file in "${inputs[@]}"; do
            printf 'input %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
        done
        for setting in "${settings[@]}"; do
            printf 'setting %s\n' "$setting"
        done
        printf 'command %s\n' "$*"
    } | sha256sum | cut -d' ' -f1
)

# Skip when nothing changed
current=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=0
for file in "${outputs[@]}"; do
    [ -s "$file" ] || current=0
done
if [ $current -eq 1 ]; then
    echo "$stage: inputs unchanged, stage skipped"
    exit 0
fi

# Run the stage with its settings in the environment
# Old outputs are removed first, so that a stage that stops writing one fails.
rm -f "$stamp" "${outputs[@]}"
mkdir -p "$build/logs" "$build/reports"
log=$build/logs/$stage.log
for setting in "${settings[@]}"; do
    export "${setting?}"
done
echo "$stage: running, log in $log"
start=$(date +%s)
status=0
"$@" > >(tee "$log") 2>&1 || status=$?
wait
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
    echo "$stage: FAILED with status $status after ${elapsed} s, see $log" >&2
    exit 1
fi

# Check the outputs
for file in "${outputs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "$stage: FAILED, output $file is missing or empty" >&2
        exit 1
    fi
done
printf '%s %d s\n' "$stage" "$elapsed" > "$build/reports/$stage.time"
echo "$hash" > "$stamp"
echo "$stage: done in ${elapsed} s"
