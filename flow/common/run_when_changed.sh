#!/usr/bin/env bash
set -euo pipefail
output=$1
command=$2
shift 2

for input in "$@"; do
  [ -f "$input" ] || { echo "run_when_changed.sh: missing input $input" >&2; exit 1; }
done
digest=$( { printf '%s\n' "$command"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ "$(cat "$output.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$output.sha256"
start=$(date +%s)
bash -c "$command"
[ -f "$output" ] || { echo "run_when_changed.sh: $output was not written" >&2; exit 1; }
echo "$digest" > "$output.sha256"
echo "$(basename "$output") $(( $(date +%s) - start )) s" >> "$(dirname "$output")/runtimes.txt"
