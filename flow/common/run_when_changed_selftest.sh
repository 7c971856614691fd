#!/usr/bin/env bash
# Self-test of run_when_changed.sh: a stage runs again when an input's
# content changes, a kept copy is restored without running the command, and
# a kept copy that lacks the stage's output, or a missing input, fails.
set -euo pipefail
rwc=$(cd "$(dirname "$0")" && pwd)/run_when_changed.sh
work=${SELFTEST_DIR:-build/run_when_changed_selftest}
rm -rf "$work" && mkdir -p "$work" && cd "$work"

fail() { echo "run_when_changed_selftest: $*" >&2; exit 1; }
# the stage: counts its runs, writes out.txt and side.txt from in.txt
stage='echo run >> runs.txt && cp in.txt out.txt && sed s/^/side-/ in.txt > side.txt'
runs() { wc -l < runs.txt; }

echo a > in.txt
"$rwc" out.txt "$stage" in.txt
[ "$(runs)" -eq 1 ] || fail "first call did not run the stage"
# an up-to-date result from a call without RWC_KEEP is kept once it is given
RWC_KEEP="out.txt side.txt" "$rwc" out.txt "$stage" in.txt
[ "$(runs)" -eq 1 ] || fail "an unchanged stage ran again"

echo b > in.txt
RWC_KEEP="out.txt side.txt" "$rwc" out.txt "$stage" in.txt
[ "$(runs)" -eq 2 ] || fail "a changed input did not run the stage"
[ "$(cat side.txt)" = side-b ] || fail "the stage's second file is stale"

echo a > in.txt
RWC_KEEP="out.txt side.txt" "$rwc" out.txt "$stage" in.txt | grep -q restored \
  || fail "the kept copy of input a was not restored"
[ "$(runs)" -eq 2 ] || fail "the stage ran although a kept copy matched"
[ "$(cat out.txt)" = a ] && [ "$(cat side.txt)" = side-a ] || fail "restored files differ from the run's"

# bad input: a kept copy without the stage's output must fail, not pass
echo b > in.txt
for copy in kept/out.txt/*/; do rm -f "$copy/files/out.txt"; done
if RWC_KEEP="out.txt side.txt" "$rwc" out.txt "$stage" in.txt 2> bad.log; then
  fail "a kept copy without out.txt was accepted"
fi
grep -q "lacks out.txt" bad.log || fail "no reason given for the broken kept copy"

# bad input: a missing input must fail
if "$rwc" out.txt "$stage" in.txt absent.txt 2> missing.log; then
  fail "a missing input was accepted"
fi
grep -q "missing input absent.txt" missing.log || fail "no reason given for the missing input"

echo "run_when_changed_selftest: reruns on change, restores kept results, fails on a broken kept copy and a missing input"
