#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS
# STAMPS NAME UPSTREAM OUTPUT "SECTIONS" CONFIG EXTRA FILE... -- COMMAND...
# COMMAND runs only when the content of the stage's inputs changed since its last good run.
stamps=$1 name=$2 upstream=$3 output=$4 sections=$5 config=$6 extra=$7
shift 7
files=()
while [ "$1" != "--" ]; do files+=("$1"); shift; done
shift

for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "$name: input $file is missing" >&2; exit 1; }
done

# The stage's own sections of the settings file (the lines above the first section belong to every
# stage), the upstream stage's hash, the input files and the extra settings from the Makefile.
hash=$(
  {
    [ -z "$upstream" ] || cat "$stamps/$upstream.hash"
    awk -v keep=" $sections " '/^# [A-Z][A-Z ]*$/ { name = substr($0, 3); gsub(/ /, "_", name); wanted = index(keep, " " name " ") > 0; seen = 1 } !seen || wanted' "$config"
    sha256sum "${files[@]}"
    echo "$extra"
  } | sha256sum | cut -d' ' -f1
)

mkdir -p "$stamps"
if [ -f "$output" ] && [ "$(cat "$stamps/$name.hash" 2>/dev/null)" = "$hash" ]; then
  echo "$name: inputs unchanged, $output is current"
  exit 0
fi

rm -f "$stamps/$name.hash"
start=$(date +%s)
"$@"
[ -f "$output" ] || { echo "$name: $output was not written" >&2; exit 1; }
echo "$hash" > "$stamps/$name.hash"
echo "$name: $(( $(date +%s) - start )) s" | tee "$stamps/$name.time"
