#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# LEAF_RESULTS TRIM_RESULTS TRIM_REPORTS
routed=$1 results=$2 reports=$3
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$results" "$reports"
rm -f "$results"/clock_trim*.swaps "$results"/clock_trim*.bounds "$results"/clock_trim.data "$results"/clock_trim_*.paths "$results"/clock_trim_headroom.txt "$results"/6_1_fill.* "$reports"/clock_trim*
export EIS_TRIM_DB=$routed/6_final.odb EIS_TRIM_SPEF=$routed/6_final.spef
export EIS_TRIM_SETUP_MARGIN=5 EIS_TRIM_HOLD_MARGIN=2 EIS_TRIM_PORT_LIMIT=42.1 EIS_TRIM_SKEW_BUDGET=60
# Clock-pin slew at typical: the specification's limit of 60 ps, which the check judges, and the
# limit of each flavour's own measured slew (flow/scripts/clock_trim_data.tcl) in the plan, the
# balance and the repair. A flavour's slew is measured with the cells above it as they are. The
# flavour of a cell above moved it by under 0.1 ps in r27's data (revision B: the three flavours
# of clkbal_buf_323 gave the registers of clkbuf_leaf_203_u_correlator/lane_clk 60.17 ps each;
# revision A: RVT on clkbuf_leaf_11_u_profile/g_stream[0].right_gclk measured 58.06 ps under an
# LVT cell and read 58.0 ps in r26's trimmed tree under an SLVT one), so the option limit keeps
# 0.5 ps below the specification's.
export EIS_TRIM_SLEW_LIMIT=60 EIS_TRIM_OPTION_SLEW=59.5
summary=$reports/clock_trim_summary.rpt
openroad_run() { openroad -no_init -no_splash -exit "$@"; }

# PLAN AT TYPICAL
# Flavours for the whole tree at once (flow/scripts/clock_trim_plan.py), from each cell's measured
# shift (flow/scripts/clock_trim_data.tcl). The greedy balance below alone stopped at 68.3 ps on
# revision A in r25, on the first register whose own cells were all at their fastest, while the
# plan finds the lowest skew that the flavours allow. Port registers are held within 15 ps of their
# mean at typical.
EIS_TRIM_DATA=$results/clock_trim.data openroad_run "$scripts/clock_trim_data.tcl" > "$reports/clock_trim_data.log" 2>&1
grep "^trim data" "$reports/clock_trim_data.log"
# With EIS_TRIM_PATH_BOUNDS set, the plan also holds the slack of the register paths with under
# 40 ps of setup at SS or 20 ps of hold at SS and FF, one session a corner.
paths=()
if [ "${EIS_TRIM_PATH_BOUNDS:-}" = 1 ]; then
  pids=()
  for corner in SS FF; do
    EIS_TRIM_CORNER=$corner EIS_TRIM_DATA=$results/clock_trim.data EIS_TRIM_SAMPLE=100 EIS_TRIM_SETUP_BELOW=40 \
      EIS_TRIM_HOLD_BELOW=20 EIS_TRIM_PATHS=$results/clock_trim_$corner.paths \
      openroad_run "$scripts/clock_trim_paths.tcl" > "$reports/clock_trim_paths_$corner.log" 2>&1 &
    pids+=($!)
  done
  wait "${pids[0]}"
  wait "${pids[1]}"
  for corner in SS FF; do
    grep "^trim paths" "$reports/clock_trim_paths_$corner.log"
    paths+=("$results/clock_trim_$corner.paths")
  done
fi
python3 "$scripts/clock_trim_plan.py" "$results/clock_trim.data" "$results/clock_trim_plan.swaps" 50 15 "${paths[@]}" \
  > "$reports/clock_trim_plan.rpt"
cat "$reports/clock_trim_plan.rpt"

# BALANCE AT TYPICAL
# The plan's swaps, then greedy swaps while they lower the skew. The goal lies 10 ps inside the
# budget. On revision A's r20 database the greedy trim ran out of swaps at 57.6 ps before reaching
# it. With path bounds, the greedy swaps are held to the plan's paths (clock_trim_plan.bounds).
bounds=
if [ ${#paths[@]} -gt 0 ]; then
  bounds=$results/clock_trim_plan.bounds
  [ -s "$bounds" ] || { echo "trim: the plan wrote no path bounds" >&2; exit 1; }
fi
EIS_TRIM_SWAPS=$results/clock_trim.swaps EIS_TRIM_SUMMARY=$reports/clock_trim_balance.rpt \
  EIS_TRIM_PLAN=$results/clock_trim_plan.swaps EIS_TRIM_BOUNDS=$bounds EIS_TRIM_DATA=$results/clock_trim.data \
  EIS_TRIM_GOAL=50 EIS_TRIM_ROUNDS=400 EIS_TRIM_HEADROOM=$results/clock_trim_headroom.txt \
  openroad_run "$scripts/clock_trim.tcl" > "$reports/clock_trim_balance.log" 2>&1

# REPAIR AT SLOW AND FAST
EIS_TRIM_SWAPS=$results/clock_trim.swaps EIS_TRIM_SWAPS_OUT=$results/clock_trim_repaired.swaps \
  EIS_TRIM_HEADROOM=$results/clock_trim_headroom.txt EIS_TRIM_DATA=$results/clock_trim.data EIS_TRIM_REPAIR_SUMMARY=$reports/clock_trim_repair.rpt EIS_TRIM_REPAIR_ROUNDS=60 \
  openroad_run "$scripts/clock_trim_repair.tcl" > "$reports/clock_trim_repair.log" 2>&1

# CHECKS
# Every corner in both modes, one session each, two at a time to leave memory for a detailed route
# beside them. A session that fails to finish, or a report without its verdict, withholds the trim.
# The repair aims at 2 ps of hold, and the check accepts 1 ps: on r20's databases of both revisions
# the checks gave sign-off's own setup and hold to 0.1 ps.
count=$(wc -l < "$results/clock_trim_repaired.swaps")
verdict=PASS
check() {
  EIS_TRIM_HOLD_MARGIN=1 EIS_TRIM_SWAPS=$results/clock_trim_repaired.swaps EIS_TRIM_COUNT=$count EIS_TRIM_CORNER=$1 \
    EIS_TRIM_MODE=$2 EIS_TRIM_CHECK=$reports/clock_trim_check_$1_$2.rpt \
    openroad_run "$scripts/clock_trim_check.tcl" > "$reports/clock_trim_check_$1_$2.log" 2>&1
}
for corner in SS TT FF; do
  check $corner func & func=$!
  check $corner shift & shift=$!
  wait $func || verdict=FAIL
  wait $shift || verdict=FAIL
  for mode in func shift; do
    grep -qx "PASS $corner $mode" "$reports/clock_trim_check_${corner}_$mode.rpt" || verdict=FAIL
  done
done

# APPLY
applied=$([ $verdict = PASS ] && echo "$count" || echo 0)
EIS_TRIM_SWAPS=$results/clock_trim_repaired.swaps EIS_TRIM_COUNT=$applied EIS_TRIM_OUT=$results/6_1_fill.odb \
  openroad_run "$scripts/clock_trim_apply.tcl" > "$reports/clock_trim_apply.log" 2>&1
cp "$routed/6_1_fill.sdc" "$results/6_1_fill.sdc"
{
  grep -h "^routed\|^planned\|^path bounds\|^trimmed" "$reports/clock_trim_balance.rpt"
  grep -h "^repaired" "$reports/clock_trim_repair.rpt"
  cat "$reports"/clock_trim_check_*.rpt | grep -v "^  "
  echo "checks $verdict: $applied of $count swaps applied"
} > "$summary"
cat "$summary"
