#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# TRIMMED_DB SPEF DELAY_RESULTS DELAY_REPORTS
database=$1 spef=$2 results=$3 reports=$4
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$results" "$reports"
rm -f "$results"/clock_delay* "$results"/6_1_fill.* "$reports"/clock_delay*

# TIMING TABLES
# One session a corner, all three at once (about 4 GB each).
table() {
  EIS_DELAY_CORNER=$1 EIS_DELAY_DB=$database EIS_DELAY_SPEF=$spef EIS_DELAY_TABLE=$results/clock_delay_$1.txt \
    EIS_DELAY_CELLS=$results/clock_delay_cells.txt \
    openroad -no_init -no_splash -exit "$scripts/clock_delay_data.tcl" > "$reports/clock_delay_$1.log" 2>&1
}
table TT & typical=$!
table FF & fast=$!
table SS & slow=$!
status=0
for job in $typical $fast $slow; do wait $job || status=1; done
if [ $status != 0 ]; then
  echo "clock delay: a timing session failed, see $reports/clock_delay_*.log" >&2
  exit 1
fi

# PLAN
python3 "$scripts/clock_delay_plan.py" "$results/clock_delay_TT.txt" "$results/clock_delay_cells.txt" "$results/clock_delay_FF.txt" \
  "$results/clock_delay_SS.txt" "$results/clock_delay.plan" "$reports/clock_delay_plan.rpt"
