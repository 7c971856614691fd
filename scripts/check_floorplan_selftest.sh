#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cases="$root/tests/cases/bad_floorplan"
out="$root/build/checks/selftest"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
rm -rf "$out"
mkdir -p "$out"
problems=0

# build LEVEL NAME [EDIT]: a small placed database, with an edit applied before it is written
build() {
  local level="$1" name="$2" edit="${3:-}"
  local maker="$cases/base/make_lane.tcl"
  [ "$level" = rxc_top ] && maker="$cases/base/make_top.tcl"
  mkdir -p "$out/$name"
  # the good partition writes the abstract that every top reads
  local settings=(RXC_ODB="$out/$name/$level.odb" RXC_FLOW="$cases/base/flow")
  if [ "$level" = rxc_top ] || [ "$name" = base ]; then
    settings+=(RXC_ABSTRACT="$out/base/rxc_lane.lef")
  fi
  [ -n "$edit" ] && settings+=(RXC_EDIT="$edit")
  if ! env "${settings[@]}" openroad -exit -no_splash -threads 1 "$maker" \
      > "$out/$name/$level.make.log" 2>&1; then
    echo "cannot build $name $level, see $out/$name/$level.make.log"
    problems=$((problems + 1))
    return 1
  fi
}

# run LEVEL NAME ODB FLOW WANT: WANT is PASS or the failure line that must appear
run() {
  local level="$1" name="$2" odb="$3" flow="$4" want="$5"
  local log="$out/$name/$level.check.log"
  mkdir -p "$out/$name"
  python3 "$root/scripts/check_floorplan.py" "$level" "$odb" --flow "$flow" \
    --work "$out/$name" > "$log" 2>&1
  local status=$?
  if [ "$want" = PASS ]; then
    if [ $status -eq 0 ] && grep -q '^CHECK PASS$' "$log"; then
      echo "ok    $name $level passes"
    else
      echo "wrong $name $level should pass:"
      sed 's/^/      /' "$log"
      problems=$((problems + 1))
    fi
  elif [ $status -ne 0 ] && grep -q '^CHECK FAIL$' "$log" && grep -q "^$want" "$log"; then
    echo "ok    $name $level fails: $(grep -m1 "^$want" "$log")"
  else
    echo "wrong $name $level should fail with '$want':"
    sed 's/^/      /' "$log"
    problems=$((problems + 1))
  fi
}

# good reference at both levels
build rxc_lane base && build rxc_top base
run rxc_lane base "$out/base/rxc_lane.odb" "$cases/base/flow" PASS
run rxc_top base "$out/base/rxc_top.odb" "$cases/base/flow" PASS

# bad settings on the good database
for name in utilization unparsed layer_setting; do
  expected="FAIL utilization"
  [ "$name" = layer_setting ] && expected="FAIL layers"
  run rxc_lane "$name" "$out/base/rxc_lane.odb" "$cases/$name/flow" "$expected"
done

# bad databases
while read -r name level expected; do
  build "$level" "$name" "$cases/$name/edit.tcl" \
    && run "$level" "$name" "$out/$name/$level.odb" "$cases/base/flow" "$expected"
done <<'CASES'
aspect rxc_lane FAIL utilization: die
channel rxc_top FAIL utilization: channel
keepout rxc_top FAIL keepouts
pin_side rxc_lane FAIL pins: lane_valid
orientation rxc_top FAIL orientation: u_ct2_0
scan_sync_end rxc_lane FAIL scan: chain from scan_in\[3\] ends on synchronizer
scan_domain rxc_lane FAIL scan: chain from scan_in\[2\] spans clock domains
m6_bands rxc_lane FAIL layers:.*tracks
CASES

# a check that cannot run fails
run rxc_lane missing_database "$out/missing.odb" "$cases/base/flow" "FAIL database"

if [ $problems -eq 0 ]; then
  echo "SELFTEST PASS"
else
  echo "SELFTEST FAIL ($problems)"
  exit 1
fi
