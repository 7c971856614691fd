#!/usr/bin/env bash
# run_when_changed.sh OUTPUT COMMAND INPUT...
#
# Runs COMMAND unless OUTPUT exists and was written by the same command from
# inputs of the same content (a digest of the command and the inputs' sha256
# sums, kept in OUTPUT.sha256).
#
# RWC_KEEP, when set, names the files that the command writes (OUTPUT among
# them). After a run they are copied to kept/<OUTPUT's name>/<digest>/ beside
# OUTPUT, and a later call whose digest matches such a copy restores the
# files from it instead of running the command again. A final stage run in
# turn on several routed layouts (make signoff) thus resumes without redoing
# the earlier layouts' final stages. The newest RWC_KEEP_COUNT copies (6 by
# default) stay.
set -euo pipefail
output=$1
command=$2
shift 2

for input in "$@"; do
  [ -f "$input" ] || { echo "run_when_changed.sh: missing input $input" >&2; exit 1; }
done
digest=$( { printf '%s\n' "$command"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

keep=${RWC_KEEP:-}
kept_root="$(dirname "$output")/kept/$(basename "$output")"
kept="$kept_root/$digest"
# copies the files that the command wrote into the kept folder of this digest
keep_files() {
  rm -rf "$kept"
  for file in $keep; do
    if [ -f "$file" ]; then
      mkdir -p "$kept/files/$(dirname "$file")"
      cp "$file" "$kept/files/$file"
    fi
  done
  touch "$kept/COMPLETE"
  # the newest copies stay
  ls -1dt "$kept_root"/*/ | tail -n +$(( ${RWC_KEEP_COUNT:-6} + 1 )) | xargs -r rm -rf
}
if [ -n "$keep" ]; then
  case " $keep " in
    *" $output "*) ;;
    *) echo "run_when_changed.sh: RWC_KEEP does not name $output" >&2; exit 1 ;;
  esac
fi

if [ -f "$output" ] && [ "$(cat "$output.sha256" 2>/dev/null)" = "$digest" ]; then
  echo "$output is up to date"
  # a result from before RWC_KEEP was given is kept too
  if [ -n "$keep" ] && [ ! -f "$kept/COMPLETE" ]; then
    keep_files
  fi
  exit 0
fi

if [ -n "$keep" ]; then
  if [ -f "$kept/COMPLETE" ]; then
    rm -f "$output.sha256"
    for file in $keep; do
      rm -f "$file"
      if [ -f "$kept/files/$file" ]; then
        mkdir -p "$(dirname "$file")"
        cp "$kept/files/$file" "$file"
      fi
    done
    [ -f "$output" ] || { echo "run_when_changed.sh: kept copy $kept lacks $output" >&2; exit 1; }
    echo "$digest" > "$output.sha256"
    echo "$output restored from $kept"
    echo "$(basename "$output") restored" >> "$(dirname "$output")/runtimes.txt"
    exit 0
  fi
fi

rm -f "$output.sha256"
start=$(date +%s)
bash -c "$command"
[ -f "$output" ] || { echo "run_when_changed.sh: $output was not written" >&2; exit 1; }

if [ -n "$keep" ]; then
  keep_files
fi

echo "$digest" > "$output.sha256"
echo "$(basename "$output") $(( $(date +%s) - start )) s" >> "$(dirname "$output")/runtimes.txt"
