#!/usr/bin/env bash
# The trim plan (flow/scripts/clock_trim_plan.py) on small.data: four registers under two buffers
# and a root, each cell with an LVT, SLVT and RVT option. By hand: the root and buffer B one
# flavour faster (-3 ps late, -2.55 ps early at the data's ratio of 0.85) and buffer A one slower
# (+5 and +4.25 ps) give a latest late arrival of 304 ps (b1) and an earliest early one of 261.7 ps
# (a1), 42.3 ps against the present 50.0 ps, and no other choice of the 27 does better. The plan
# must find that, and must fail on a copy in which one register names a cell with no line.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
plan=$here/../../flow/scripts/clock_trim_plan.py
work=${1:-$(mktemp -d)}
mkdir -p "$work"
status=0
python3 "$plan" "$here/small.data" "$work/small.swaps" 0 15 > "$work/small.rpt"
cat "$work/small.rpt"
grep -q "^trim plan: planned skew 42.3 ps" "$work/small.rpt" || { echo "TRIM-PLAN FAIL: planned skew is not 42.3 ps"; status=1; }
expected=$'{R} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL 42.30\n{A} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R 42.30\n{B} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL 42.30'
[ "$(cat "$work/small.swaps")" = "$expected" ] || { echo "TRIM-PLAN FAIL: swaps differ"; cat "$work/small.swaps"; status=1; }
sed 's/{B R} 0$/{C R} 0/' "$here/small.data" > "$work/broken.data"
if python3 "$plan" "$work/broken.data" "$work/broken.swaps" 0 15 > "$work/broken.rpt" 2>&1; then
  echo "TRIM-PLAN FAIL: the plan accepted a register under a cell with no line"; status=1
else
  echo "trim plan refused the broken data: $(tail -1 "$work/broken.rpt")"
fi
[ $status = 0 ] && echo "TRIM-PLAN PASS"
exit $status
