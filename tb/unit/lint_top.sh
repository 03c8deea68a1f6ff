#!/bin/sh
# Lint of the top's own files (tiles and arithmetic units are linted with the tile)
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/top/lint
mkdir -p "$work"

if ! verilator --lint-only -Wall -Wno-fatal --top-module abe_engine \
    "$root/tb/unit/abe_engine_lint.vlt" "$root/rtl/abe_pkg.sv" "$root"/rtl/abe_*.sv "$root"/sram/*.sv \
    "$root/tb/cells/ICGx1_ASAP7_75t_R.v" > "$work/lint.log" 2>&1; then
  cat "$work/lint.log"
  echo "lint: the linter failed"
  exit 1
fi

grep '^%Warning' "$work/lint.log" \
  | grep -E 'rtl/abe_(engine|input_buffer|row_stats|broadcast|staging|sink|apb|sync|reset_sync|sram_[0-9x]+)\.sv|sram/' \
  > "$work/top.log"
if [ -s "$work/top.log" ]; then
  cat "$work/top.log"
  echo "lint: $(wc -l < "$work/top.log") findings in the top's files"
  exit 1
fi
echo "lint: no findings in the top's files"
