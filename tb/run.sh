#!/bin/bash
# Usage: tb/run.sh [-j N] [-o FOLDER] [test ...]   (no test: every run of design.json; a test may carry more
# plusargs, as in "stalls +seed=4"; FOLDER defaults to build/tb)
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=3
build=build/tb
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    -o) build=$2; shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$build/logs"

# RTL, bench and runs from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# Macro and cell models. The kit's fakeram models OR a write into the old word, so the write is made plain.
models=$build/models.sv
{
  echo '`timescale 1ns/1ps'
  for macro in fakeram7_256x256 fakeram_256x64; do
    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/$macro.v"
  done
  cat tb/models/fakeram7_128x64.sv
  cat <<'EOF'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
} > "$models.new"
if ! cmp -s "$models.new" "$models"; then
  mv "$models.new" "$models"
else
  rm "$models.new"
fi

# Build when a source is newer than the program
program=$build/obj/bench
stale=1
if [ -x "$program" ]; then
  stale=0
  for file in "${rtl[@]}" "${bench[@]}" "$models"; do
    if [ "$file" -nt "$program" ]; then
      stale=1
    fi
  done
fi
if [ $stale -eq 1 ]; then
  echo "building $program"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$build/obj" --top-module "$top" -o bench -Itb -Irtl \
    "${rtl[@]}" "$models" "${bench[@]}" > "$build/build.log" 2>&1 || {
      grep -m 5 "%Error" "$build/build.log" || tail -20 "$build/build.log"
      exit 1
    }
fi

# Runs, at most $jobs at a time
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -f "$build"/logs/*.status
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -E 's/^\+//; s/ \+/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  log=$build/logs/$name.log
  # shellcheck disable=SC2086
  ( ulimit -f 204800
    start=$(date +%s.%N)
    "$program" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1 || true
    end=$(date +%s.%N)
    last=$(grep -v -E "^(FIGURE |- |SIGNOFF |$)" "$log" | tail -1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E "%Error|%Fatal|BENCH FAIL" "$log"; then
      verdict="BENCH PASS"
    else
      verdict="FAIL: $(grep -m 1 -E "^ERROR|%Error|BENCH FAIL" "$log" | cut -c1-150 || echo "$last")"
    fi
    printf '%-24s %7.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict"
    echo "$verdict" > "$build/logs/$name.status" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
done
wait
passed=$(grep -l "^BENCH PASS" "$build"/logs/*.status 2>/dev/null | wc -l)
echo "$passed passed, $((${#runs[@]} - passed)) failed"
[ "$passed" -eq "${#runs[@]}" ]
