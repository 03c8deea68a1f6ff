#!/bin/sh
# Engine smoke test in Verilator: vectors from the reference model, then the bench
# Usage: tb/unit/run_smoke.sh [rows] [seed] [mixed|uniform|sink] [bench options]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/top/smoke
rows=${1:-200}
seed=${2:-1}
mode=${3:-mixed}
shift $(( $# < 3 ? $# : 3 ))

python3 "$root/tb/unit/abe_engine_smoke_vectors.py" "$work/vectors" "$rows" "$seed" "$mode"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module abe_engine_smoke_tb -Mdir "$work/obj" \
  "$root/rtl/abe_pkg.sv" "$root"/rtl/abe_*.sv "$root"/sram/*.sv \
  "$root/tb/cells/ICGx1_ASAP7_75t_R.v" "$root/tb/unit/abe_engine_smoke_tb.sv" > "$work/build.log"

"$work/obj/Vabe_engine_smoke_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  +vectors="$work/vectors" "$@" | tee "$work/run.log"
grep -q '^PASS' "$work/run.log"
