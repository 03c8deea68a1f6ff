#!/bin/sh
# Four-state run of the engine with tb/abe_four_state_tb.sv
# Usage: SIMULATE="simulator command" scripts/four_state.sh LOG FILES..
set -eu
log=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "four-state: $file is missing" >&2
        exit 1
    fi
done

status=0
timeout "${CHECK_TIMEOUT:-3600}" $SIMULATE "$@" tb/abe_four_state_tb.sv > "$log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$log"; then
    tail -n 20 "$log" >&2
    echo "four-state: failed (exit $status), see $log" >&2
    exit 1
fi
grep '^FOUR-STATE PASS' "$log"
