#!/usr/bin/env bash
# deliberate test bug: one view is damaged in the build (a LEF pin or a Liberty pin removed, or the
# fast model replaced by the slow one), which the views check must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 2 ]; then
  echo "usage: tests/faults/damage_views.sh lef_pin|lib_pin|fast_corner BUILD" >&2
  exit 2
fi
views=$2/results/asap7/kaituna_eis/trim

case $1 in
  lef_pin)
    file=$views/kaituna_eis.lef
    cp "$file" "$file.clean"
    sed -i '/^  PIN noc_rready$/,/^  END noc_rready$/d' "$file"
    ;;
  lib_pin)
    file=$views/kaituna_eis_TT.lib
    cp "$file" "$file.clean"
    sed -i '/^    pin("isp_tvalid") {$/,/^    }$/d' "$file"
    ;;
  fast_corner)
    file=$views/kaituna_eis_FF.lib
    cp "$file" "$file.clean"
    sed 's/kaituna_eis_SS/kaituna_eis_FF/' "$views/kaituna_eis_SS.lib" > "$file"
    ;;
  *)
    echo "damage_views: unknown fault $1" >&2
    exit 2
    ;;
esac

# A pattern that no longer matches would leave the view whole, and the fault would go untested.
if cmp -s "$file" "$file.clean"; then
  echo "damage_views: $file is unchanged" >&2
  exit 1
fi
rm "$file.clean"
echo "damage_views: $1 in $file"
