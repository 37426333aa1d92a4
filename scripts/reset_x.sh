#!/usr/bin/env bash
# Four-state reset simulation in Icarus (DR-14). Usage: scripts/reset_x.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
out=build/reset_x/$(echo "$rtl_dir" | tr '/' '_')
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  sources="$sources $rtl_dir/${file#rtl/}"
done

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/reset_x/icg_model.v \
  tb/models/fakeram7_256x256.sv \
  tb/models/fakeram_256x64.sv \
  tb/models/fakeram7_128x64.sv \
  $sources \
  tests/reset_x/reset_x_tb.sv 2>&1 | tee "$out/compile.log"

timeout 600 vvp -n "$out/reset_x.vvp" | tee "$out/run.log"
grep -q "^RESET-X PASS" "$out/run.log"
