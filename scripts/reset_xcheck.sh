#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"

usage() {
  echo "usage: $0 [--rtl DIR] [--out DIR]" >&2
  exit 2
}

# --rtl takes the files listed under rtl/ from a copy instead
rtl_copy=""
out="$root/build/checks/xcheck"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_copy="$(cd "$2" && pwd)" || usage; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    *) usage ;;
  esac
done
mkdir -p "$out"

fail() {
  echo "$1"
  echo "XCHECK FAIL"
  exit 1
}

# design files, packages first
design="$root/designs/rxc_top.json"
if [ -f "$design" ]; then
  files="$(python3 - "$design" <<'EOF'
import json
import sys
listed = json.load(open(sys.argv[1])).get("files", [])
if not listed:
    sys.exit("no files in " + sys.argv[1])
print("\n".join(listed))
EOF
)" || fail "cannot read the file list of $design"
else
  files="$(cd "$root" && ls rtl/*.sv)"
fi
ordered="$(printf '%s\n' "$files" | grep '_pkg\.sv$'; printf '%s\n' "$files" | grep -v '_pkg\.sv$')"

sources=()
while read -r file; do
  [ -n "$file" ] || continue
  case "$file" in
    /*) path="$file" ;;
    *) path="$root/$file" ;;
  esac
  if [ -n "$rtl_copy" ] && [ "${file#rtl/}" != "$file" ]; then
    path="$rtl_copy/${file#rtl/}"
  fi
  [ -f "$path" ] || fail "missing design file $path"
  sources+=("$path")
done <<< "$ordered"

shopt -s nullglob
models=("$root"/tb/macros/*.sv "$root"/tb/macros/*.v "$root"/tb/cells/*.v)
shopt -u nullglob

iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" -s rxc_reset_xcheck_tb \
  "${sources[@]}" "${models[@]}" "$root/tb/rxc_reset_xcheck_tb.sv" > "$out/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -e ' error: ' -e ' sorry: ' -e 'error(s)' "$out/compile.log" | grep -v 'constant selects' | sort -u
  fail "iverilog could not compile rxc_top, see $out/compile.log"
fi

vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1
status=$?
grep -v '^VCD' "$out/sim.log" | tail -n 20
[ $status -eq 0 ] || fail "vvp stopped with status $status"
if ! grep -q '^XCHECK PASS$' "$out/sim.log"; then
  grep -q '^XCHECK FAIL$' "$out/sim.log" || echo "XCHECK FAIL"
  exit 1
fi
