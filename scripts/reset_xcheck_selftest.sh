#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/xcheck_selftest"
rm -rf "$out"
mkdir -p "$out/rtl"

# the design as it is must pass, or a failure below proves nothing
if ! "$root/scripts/reset_xcheck.sh" --out "$out/good" > "$out/good.log" 2>&1; then
  cat "$out/good.log"
  echo "the unchanged design does not pass"
  echo "SELFTEST FAIL"
  exit 1
fi
echo "ok    unchanged design passes"

# bad copy: res_valid loses its reset
cp "$root"/rtl/*.sv "$out/rtl/"
sed -i '/^ *res_valid <= 1'"'"'b0;$/d' "$out/rtl/rxc_result.sv"
removed="$(diff "$root/rtl/rxc_result.sv" "$out/rtl/rxc_result.sv" | grep -c '^<')"
if [ "$removed" -ne 1 ]; then
  echo "the edit removed $removed lines of rxc_result.sv, expected the one reset of res_valid"
  echo "SELFTEST FAIL"
  exit 1
fi

"$root/scripts/reset_xcheck.sh" --rtl "$out/rtl" --out "$out/bad" > "$out/bad.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^XCHECK FAIL$' "$out/bad.log" \
    && grep -q 'samples unknown.*res_valid' "$out/bad.log"; then
  echo "ok    res_valid without reset fails: $(grep -m1 'samples unknown' "$out/bad.log")"
  echo "SELFTEST PASS"
else
  cat "$out/bad.log"
  echo "res_valid without reset was not caught"
  echo "SELFTEST FAIL"
  exit 1
fi
