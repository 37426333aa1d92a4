#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# TRIM_RESULTS (the trimmed database, its extraction, and the folder for the hand-off SDCs)
# For each mode and corner: the flow's constraints resolved to this layout's reference pins, then
# read back without sign-off's procedures (flow/scripts/handoff_sdc.tcl). Two sessions at a time, to
# leave memory for a detailed route of the other revision beside them. A session that fails, or a
# check without its PASS line, fails the step.
results=$1
scripts=$(cd "$(dirname "$0")" && pwd)
rm -f "$results"/kaituna_eis_func_*.sdc "$results"/kaituna_eis_shift_*.sdc "$results"/handoff_sdc_*
export EIS_HANDOFF_DB=$results/6_final.odb EIS_HANDOFF_SPEF=$results/6_final.spef
session() {
  EIS_HANDOFF_STEP=$1 EIS_HANDOFF_MODE=$2 EIS_HANDOFF_CORNER=$3 EIS_HANDOFF_SDC=$results/kaituna_eis_$2_$3.sdc \
    EIS_HANDOFF_SLACK=$results/handoff_sdc_$2_$3.slack \
    openroad -no_init -no_splash -exit "$scripts/handoff_sdc.tcl" > "$results/handoff_sdc_$1_$2_$3.log" 2>&1
}
for step in write check; do
  for corner in SS TT FF; do
    session $step func $corner & func=$!
    session $step shift $corner & shift=$!
    wait $func || { echo "handoff sdc: $step func $corner failed"; tail -3 "$results/handoff_sdc_${step}_func_$corner.log"; exit 1; }
    wait $shift || { echo "handoff sdc: $step shift $corner failed"; tail -3 "$results/handoff_sdc_${step}_shift_$corner.log"; exit 1; }
  done
done
for mode in func shift; do
  for corner in SS TT FF; do
    grep "^handoff sdc: .* reference pin" "$results/handoff_sdc_write_${mode}_$corner.log"
    grep -x "PASS handoff sdc $corner $mode: .*" "$results/handoff_sdc_check_${mode}_$corner.log" || {
      echo "handoff sdc: no PASS line for $mode $corner"; exit 1; }
  done
done
