#!/bin/sh
# Scan shift through every chain of a netlist: the chains are traced from the
# netlist, then each is shifted in simulation
# Usage: SIMULATE="simulator command" scripts/scan_shift.sh TOP CHAINS FOLDER NETLISTS.. -- MODELS..,
# the cell models first
set -eu
top=$1
chains=$2
folder=$3
shift 3

netlists=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    netlists="$netlists $1"
    shift
done
if [ "$#" -eq 0 ]; then
    echo "scan shift: no models given" >&2
    exit 1
fi
shift
for file in $netlists "$@"; do
    if [ ! -f "$file" ]; then
        echo "scan shift: $file is missing" >&2
        exit 1
    fi
done
mkdir -p "$folder"

# Chain lengths and inversions
python3 scripts/scan_chains.py --top "$top" --cells "$1" --chains "$chains" $netlists \
    > "$folder/chains.args" 2> "$folder/chains.log" || { cat "$folder/chains.log" >&2; exit 1; }
cat "$folder/chains.log"

status=0
timeout "${CHECK_TIMEOUT:-3600}" $SIMULATE $netlists "$@" tb/abe_scan_shifter.sv "tb/${top}_scan_tb.sv" \
    $(cat "$folder/chains.args") > "$folder/shift.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$folder/shift.log"; then
    tail -n 20 "$folder/shift.log" >&2
    echo "scan shift: $top failed (exit $status), see $folder/shift.log" >&2
    exit 1
fi
grep -E '^(chain|SCAN SHIFT PASS)' "$folder/shift.log"
