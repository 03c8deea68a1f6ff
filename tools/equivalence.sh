#!/bin/sh
# Equivalence of a layout netlist with the RTL, run by tools/tools.mk
# Usage: tools/equivalence.sh FOLDER, with the EQUIV_ variables set
set -eu

# eqcheck refuses a path through a link, and inputs in its own folder
mkdir -p "$1/in"
folder=$(realpath "$1")
rm -rf "$folder/in/stages" "$folder/report.json"

removed=""
for port in $EQUIV_REMOVE_PORTS; do
    removed="$removed --remove-port $port"
done
libraries=""
for lib in $EQUIV_LIBS; do
    libraries="$libraries --lib $lib"
done
gatesyn ref --top "$EQUIV_TOP" $libraries $removed --threads "$THREADS" \
    --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $EQUIV_RTL \
    > "$folder/ref.log" 2>&1 || { tail -n 20 "$folder/ref.log"; exit 1; }
cp "$EQUIV_NETLIST" "$folder/in/net.v"
cp -r "$EQUIV_STAGES" "$folder/in/stages"

list() {
    printf '['
    separator=""
    for item in "$@"; do
        printf "%s'%s'" "$separator" "$item"
        separator=", "
    done
    printf ']'
}

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $EQUIV_CLOCKS)
constants: {$EQUIV_CONSTANTS}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
JOB

cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -n 5 eqcheck.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status, which is no pass" >&2
    exit 1
fi
