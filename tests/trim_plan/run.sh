#!/usr/bin/env bash
# The trim plan (flow/scripts/clock_trim_plan.py) on small.data: four registers under two buffers
# and a root, each cell with an LVT, SLVT and RVT option. By hand: the root and buffer B one
# flavour faster (-3 ps late, -2.55 ps early at the data's ratio of 0.85) and buffer A one slower
# (+5 and +4.25 ps) give a latest late arrival of 304 ps (b1) and an earliest early one of 261.7 ps
# (a1), 42.3 ps against the present 50.0 ps, and no other choice of the 27 does better. The plan
# must find that, and must fail on a copy in which one register names a cell with no line.
#
# With small.paths (one setup path a1 -> b1 with 15 ps of slack at SS, and a shift ratio of 1.7
# from the sampled shift of R), the unbounded choice moves b1 8 ps earlier than a1 at typical
# (15 - 1.7 x 8 = 1.4 ps, under the 5 ps margin). The plan must bound the path once, plan again
# and then hold it, and write the path line of BOUNDS. By hand, the best choice that keeps the
# path at 5 ps is R faster and A slower (45.3 ps, the path at 6.5 ps); the plan's bounds on single
# registers (half the deficit on each end) rule that out and give B faster alone (47.0 ps, the path
# at 9.9 ps). The test holds the plan to 47.0 ps, and the 1.7 ps lost is a known weakness of it.
#
# With a clock-pin slew for each option (50 ps at LVT, 48 at SLVT, 52 at RVT, but 59 ps for A at
# RVT, over the plan's 58 ps), A may not be made slower. By hand the best of the 18 choices left
# is R and B one flavour faster: latest 304 ps (b1), earliest 257.45 ps (a1), 46.55 ps.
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
python3 "$plan" "$here/small.data" "$work/bounded.swaps" 0 15 "$here/small.paths" > "$work/bounded.rpt"
cat "$work/bounded.rpt"
grep -q "^trim plan: path round 1, 1 paths below their margin" "$work/bounded.rpt" || { echo "TRIM-PLAN FAIL: the path was not bounded in round 1"; status=1; }
grep -q "^trim plan: path round 2, 0 paths below their margin" "$work/bounded.rpt" || { echo "TRIM-PLAN FAIL: the path is still below its margin in round 2"; status=1; }
grep -q "^trim plan: planned skew 47.0 ps" "$work/bounded.rpt" || { echo "TRIM-PLAN FAIL: planned skew with the path is not 47.0 ps"; status=1; }
[ "$(cat "$work/bounded.swaps")" = "{B} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL 47.00" ] || { echo "TRIM-PLAN FAIL: swaps with the path differ"; cat "$work/bounded.swaps"; status=1; }
[ "$(cat "$work/bounded.bounds" 2>/dev/null)" = "setup {a1/CLK} {b1/CLK} 15.000 1.7000 5.000 300.000 310.000" ] || { echo "TRIM-PLAN FAIL: the bounds file differs or is missing"; cat "$work/bounded.bounds"; status=1; }
sed -e 's/ 0.0 0.0}/ 0.0 0.0 50.0}/g; s/ -3.0 -2.6}/ -3.0 -2.6 48.0}/g; s/ 5.0 4.3}/ 5.0 4.3 52.0}/g' "$here/small.data" |
  sed '/^cell A /s/ 5.0 4.3 52.0}/ 5.0 4.3 59.0}/' > "$work/slew.data"
EIS_TRIM_OPTION_SLEW=58 python3 "$plan" "$work/slew.data" "$work/slew.swaps" 0 15 > "$work/slew.rpt"
cat "$work/slew.rpt"
grep -q "^trim plan: 1 options over 58.0 ps of clock-pin slew left out" "$work/slew.rpt" || { echo "TRIM-PLAN FAIL: A's RVT option was not left out"; status=1; }
expected=$'{R} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL 46.55\n{B} BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL 46.55'
[ "$(cat "$work/slew.swaps")" = "$expected" ] || { echo "TRIM-PLAN FAIL: swaps with the slew limit differ"; cat "$work/slew.swaps"; status=1; }
[ $status = 0 ] && echo "TRIM-PLAN PASS"
exit $status
