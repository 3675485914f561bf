#!/usr/bin/env bash
# Measurement session runner
set -uo pipefail

if [ $# -lt 3 ] || [ "$2" != "--" ]; then
    echo "usage: $0 LOG -- COMMAND..." >&2
    exit 2
fi
log=$1
shift 2
mkdir -p "$(dirname "$log")"

# Run the tool, keeping its whole output in the log
# Only the script's own lines and errors reach the terminal, because the
# readers print thousands of warnings on a flat design.
echo "measure: $* (log in $log)"
: > "$log"
"$@" >> "$log" 2>&1 &
tool=$!
tail -n +1 --pid=$tool -f "$log" | grep --line-buffered -E '^(PASS|FAIL|clock |[a-z_]+: |     )|Error|ERROR|Signal|Segmentation'
wait $tool
status=$?

# A session that ends without its summary line has not run to the end
if [ $status -eq 0 ] && ! grep -qE '^[a-z_]+: [0-9]+ limits judged, 0 failed$' "$log"; then
    echo "measure: FAILED, the log has no summary line" >&2
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "measure: FAILED with status $status, see $log" >&2
    exit 1
fi
exit 0
