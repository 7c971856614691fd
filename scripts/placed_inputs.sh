#!/bin/bash
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/checks/own/placed}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

# a stage a level, for example LANE_STAGE=5_cts while the top is placed only;
# LEVELS names the levels to write
for level in ${LEVELS:-rxc_lane rxc_top}; do
  stage="${LANE_STAGE:-4_place}"
  [ "$level" = rxc_top ] && stage="${TOP_STAGE:-4_place}"
  odb="$root/build/flow/$level/$stage.odb"
  if [ ! -f "$odb" ]; then
    echo "missing $odb"
    exit 1
  fi
  rm -rf "$out/$level"
  mkdir -p "$out/$level"
  RXC_ROOT="$root" RXC_LEVEL="$level" RXC_ODB="$odb" RXC_OUT="$out/$level" \
    RXC_LANE_VIEWS="$root/build/flow/rxc_lane" \
    openroad -no_splash -threads 1 -exit "$root/scripts/placed_inputs.tcl" \
    > "$out/$level/placed_inputs.log" 2>&1 \
    || { echo "cannot write $level inputs, see $out/$level/placed_inputs.log"; exit 1; }
  # the checks print any result on these inputs as a development result
  echo "$odb, parasitics estimated from placement" > "$out/$level/DEVELOPMENT"
  echo "$level: $out/$level from $odb"
done
