#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mode=normal
case "${1:-}" in
  --fault) mode=fault; shift ;;
  --no-reset) mode=no_reset; shift ;;
esac
if [ $# -ne 2 ]; then
  echo "usage: scripts/scan_shift.sh [--fault | --no-reset] DB_OR_NETLIST CHAINS_FILE" >&2
  exit 2
fi
input=$1
chains=$2

fail() {
  echo "SCAN-SHIFT FAIL $*"
  exit 1
}

# TOOLS AND INPUTS
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on the path"
done
[ -f "$input" ] || fail "no input $input"
[ -f "$chains" ] || fail "no chain file $chains"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v "$cells"/empty.v tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv
        tb/models/fakeram7_128x64.sv)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no cell or macro model $file"
done

# One folder per database, named after its build folder and stage (eis_a_3_place)
stem=$(basename "$input")
stem=${stem%.*}
design=$(echo "$input" | sed -n -E 's#^(.*/)?build/([^/]+)/.*#\2#p')
stem=${design:+${design}_}$stem
if [ $mode = fault ]; then
  out=build/scan_shift_fault/$stem
else
  out=build/scan_shift/$stem
fi
mkdir -p "$out"

# NETLIST
case "$input" in
  *.odb)
    command -v openroad > /dev/null || fail "no openroad on the path"
    netlist=$out/netlist.v
    rm -f "$netlist"
    echo "read_db {$input}; write_verilog {$netlist}" > "$out/write_netlist.tcl"
    timeout 600 openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1
    [ -s "$netlist" ] || fail "openroad wrote no netlist from $input (see $out/write_netlist.log)"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither an OpenROAD database (.odb) nor a Verilog netlist (.v)"
    ;;
esac

# CHAIN PLAN AND CASE
fault_option=()
[ $mode = fault ] && fault_option=(--fault)
python3 tests/scan_shift/scan_plan.py "${fault_option[@]}" "$netlist" "$chains" "$out" > "$out/plan.log" 2>&1 || {
  cat "$out/plan.log"
  fail "the netlist or the chain file could not be read"
}
cat "$out/plan.log"

# The case waits until the longest chain has been shifted twice, on the clock periods of the bench.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
ring_period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][1]["period_ns"])')
shift_cycles=$(python3 - "$out/plan.hex" "$period" "$ring_period" <<'EOF'
import math, sys
words = [int(line, 16) for line in open(sys.argv[1]) if line.strip() and not line.startswith('//')]
core, ring = float(sys.argv[2]), float(sys.argv[3])
longest = max((2 * (word & 0x3FFFFFFF) + 64) * (ring if word >> 30 & 1 else core) for word in words)
print(math.ceil((longest + 20 * ring) / core))
EOF
) || fail "no shift length from $out/plan.hex"
case_option=()
case_file=$out/case.hex
log=$out/run.log
if [ $mode = no_reset ]; then
  case_option=(--no-reset)
  case_file=$out/case_no_reset.hex
  log=$out/run_no_reset.log
fi
python3 tests/scan_shift/scan_case.py "${case_option[@]}" --shift-cycles "$shift_cycles" "$case_file" \
  || fail "the case generator failed"

# SIMULATOR
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
sources=("${models[@]}" "$out/gates.v" tests/scan_shift/scan_shell.sv "${bench[@]}")
program=$out/obj/bench
stale=1
if [ -x "$program" ]; then
  stale=0
  for file in "${sources[@]}" "$0"; do
    [ "$file" -nt "$program" ] && stale=1
  done
fi
start=$(date +%s)
if [ $stale -eq 1 ]; then
  echo "building $program"
  rm -rf "$out/obj"
  timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN --x-initial unique --x-assign unique -j 4 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" --top-module "$top" -o bench -Itb \
    "${sources[@]}" > "$out/build.log" 2>&1 || {
      grep -m 5 "%Error" "$out/build.log" || tail -20 "$out/build.log"
      fail "the simulator did not build (see $out/build.log)"
    }
fi
built=$(date +%s)

# RUN
# Power-up state is random, as it is for the bench's gate-level runs.
timeout "${SCAN_SHIFT_TIMEOUT:-1200}" "$program" +test=scan_shift "+case=$case_file" "+scan_plan=$out/plan.hex" \
  "+period_ns=$period" +verilator+seed+1 +verilator+rand+reset+2 > "$log" 2>&1
status=$?
finished=$(date +%s)
[ $status -eq 124 ] && echo "SCAN-SHIFT FAIL the simulation timed out after ${SCAN_SHIFT_TIMEOUT:-1200} s"

# VERDICT
grep -E "^SCAN-SHIFT " "$log"
chain_passes=0
failed_chains=()
for chain in $(seq 0 15); do
  if grep -q "^SCAN-SHIFT PASS chain $chain:" "$log"; then
    chain_passes=$((chain_passes + 1))
  else
    failed_chains+=("$chain")
  fi
done
reset_ok=0
grep -q "^SCAN-SHIFT PASS reset:" "$log" && ! grep -q "^SCAN-SHIFT FAIL reset" "$log" && reset_ok=1
bench_ok=0
last=$(grep -v -E "^(FIGURE |- |SIGNOFF |NOTE |SCAN-SHIFT |$)" "$log" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "%Error|%Fatal|BENCH FAIL|^ERROR" "$log"; then
  bench_ok=1
  echo "SCAN-SHIFT PASS frame pair:$(grep -m 1 "^SUMMARY" "$log" | cut -d: -f2- | cut -d, -f1-2)"
else
  echo "SCAN-SHIFT FAIL frame pair: $(grep -m 1 -E "^ERROR|%Error|%Fatal|BENCH FAIL" "$log" | cut -c1-200 || echo "$last")"
fi
other_fails=$(grep -c -E "^SCAN-SHIFT FAIL (the|no)" "$log")
echo "build $((built - start)) s, run $((finished - built)) s, log $log"

passed=0
[ $chain_passes -eq 16 ] && [ $reset_ok -eq 1 ] && [ $bench_ok -eq 1 ] && [ "$other_fails" -eq 0 ] && passed=1
if [ $passed -eq 1 ]; then
  echo "SCAN-SHIFT PASS: 16 chains, both resets after the shift and the frame pair"
else
  echo "SCAN-SHIFT FAIL: $chain_passes of 16 chains pass, reset $([ $reset_ok -eq 1 ] && echo pass || echo fail), frame pair $([ $bench_ok -eq 1 ] && echo pass || echo fail)"
fi

# FAULT RUNS
# These must fail exactly where the fault is and pass everywhere else.
case $mode in
  normal)
    [ $passed -eq 1 ]
    ;;
  fault)
    if [ "${failed_chains[*]}" = "3 4 9" ] && [ $reset_ok -eq 1 ] && [ $bench_ok -eq 1 ]; then
      echo "SCAN-SHIFT FAULT DETECTED: chains 3 and 4 (swapped inputs) and 9 (cut) fail, as they must"
    else
      echo "SCAN-SHIFT FAULT MISSED: failing chains '${failed_chains[*]}', expected '3 4 9' with the reset and the frame pair passing"
      exit 1
    fi
    ;;
  no_reset)
    if [ $chain_passes -eq 16 ] && [ $reset_ok -eq 0 ] && [ $bench_ok -eq 0 ] && [ $status -eq 0 ]; then
      echo "SCAN-SHIFT FAULT DETECTED: without the resets the scan data left in the flops breaks the frame pair, as it must"
    else
      echo "SCAN-SHIFT FAULT MISSED: without the resets the chains pass $chain_passes of 16, the frame pair $([ $bench_ok -eq 1 ] && echo passes || echo fails)"
      exit 1
    fi
    ;;
esac
