#!/bin/bash
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
database="${1:-$root/build/flow/rxc_lane/4_place.odb}"
top_database="${2:-$root/build/flow/rxc_top/4_place.odb}"
out="$root/build/checks/scan_selftest"
rm -rf "$out"
mkdir -p "$out"
problems=0

fail_selftest() {
  echo "$1"
  echo "SELFTEST FAIL"
  exit 1
}

# netlists of both levels as placed
write_netlist() {
  [ -f "$1" ] || fail_selftest "missing $1"
  if ! SCAN_DB="$1" SCAN_NETLIST="$2" \
      openroad -exit -no_splash -threads 1 "$root/scripts/scan_netlist.tcl" > "$2.log" 2>&1 \
      || [ ! -s "$2" ]; then
    fail_selftest "cannot write the netlist of $1, see $2.log"
  fi
}
write_netlist "$database" "$out/good.v"
write_netlist "$top_database" "$out/top_good.v"

# bad partition: the last flop of chain 1 loses its scan input, and the
# last flop of chain 3 is bypassed, one flop short
python3 - "$out/good.v" "$out/bad.v" <<'PYTHON' || fail_selftest "cannot make the bad netlist"
import re
import sys

text = open(sys.argv[1]).read()

def output_net(chain):
    match = re.search(r"^ assign scan_out\[%d\] = (.+);$" % chain, text, re.M)
    return match.group(1).strip()

def flop_driving(net):
    pattern = r"^ (SDFH\w+) (\S+)\s+\(((?:(?!\);\n).)*\.QN\(%s ?\)(?:(?!\);\n).)*)\);\n" % re.escape(net)
    match = re.search(pattern, text, re.M | re.S)
    if match is None:
        sys.exit(f"no scan flop drives {net}")
    return match

def scan_input(flop):
    return re.search(r"\.SI\(([^()]+?) ?\)", flop.group(3)).group(1)

# chain 1 cut
last = flop_driving(output_net(1))
cut = last.group(0).replace(f".SI({scan_input(last)}", ".SI(scan_selftest_cut")
if cut == last.group(0):
    sys.exit("no SI connection replaced in chain 1")
text = text.replace(last.group(0), cut)
text = re.sub(r"^ wire ", " wire scan_selftest_cut;\n wire ", text, count=1, flags=re.M)

# chain 3 one flop short
last = flop_driving(output_net(3))
bypass = scan_input(last)
if bypass.startswith("\\"):
    bypass += " "
text, count = re.subn(r"^ assign scan_out\[3\] = .+;$", f" assign scan_out[3] = {bypass};", text,
                      flags=re.M)
if count != 1:
    sys.exit("scan_out[3] not reassigned")
open(sys.argv[2], "w").write(text)
PYTHON
changed="$(diff "$out/good.v" "$out/bad.v" | grep -c '^>')"
[ "$changed" -eq 3 ] || fail_selftest "the bad netlist changes $changed lines, expected 3"

# bad top: chains 1 and 2 of u_lane1 leave on each other's scan_out bits
python3 - "$out/top_good.v" "$out/top_bad.v" <<'PYTHON' || fail_selftest "cannot make the bad top netlist"
import re
import sys

text = open(sys.argv[1]).read()
pattern = r"(^ rxc_lane u_lane1 \(.*?\.scan_out\(\{)([^,]+),\n\s*([^,]+),\n\s*([^,]+),\n\s*([^}]+)\}"
match = re.search(pattern, text, re.M | re.S)
if match is None:
    sys.exit("no scan_out connection of u_lane1")
bits = [match.group(index) for index in range(2, 6)]
swapped = match.group(1) + ",\n    ".join([bits[0], bits[2], bits[1], bits[3]]) + "}"
open(sys.argv[2], "w").write(text.replace(match.group(0), swapped))
PYTHON
changed="$(awk 'NR == FNR { line[FNR] = $0; next } line[FNR] != $0' "$out/top_good.v" "$out/top_bad.v" | wc -l)"
[ "$changed" -eq 2 ] || fail_selftest "the bad top netlist changes $changed lines, expected 2"

# run LEVEL NAME WANT NETLIST [OPTIONS]: WANT is PASS or a pattern of failure lines
run() {
  local level="$1" name="$2" want="$3" netlist="$4"
  shift 4
  local log="$out/$name.log"
  "$root/scripts/scan_shift.py" "$level" --netlist "$netlist" --out "$out/$name" "$@" > "$log" 2>&1
  local status=$?
  if [ "$want" = PASS ]; then
    if [ $status -eq 0 ] && grep -q '^SCAN PASS$' "$log"; then
      echo "ok    $name passes"
    else
      echo "wrong $name should pass:"
      sed 's/^/      /' "$log"
      problems=$((problems + 1))
    fi
  elif [ $status -ne 0 ] && grep -q '^SCAN FAIL$' "$log" && grep -q "$want" "$log"; then
    grep "$want" "$log" | sed "s/^/ok    $name fails: /"
  else
    echo "wrong $name should fail with '$want':"
    sed 's/^/      /' "$log"
    problems=$((problems + 1))
  fi
}

# unchanged_chains NAME PATTERN: no chain matching PATTERN may fail
unchanged_chains() {
  if grep -q "^FAIL chain $2: " "$out/$1.log"; then
    echo "wrong $1: chains that were not changed fail"
    grep "^FAIL chain $2: " "$out/$1.log" | sed 's/^/      /'
    problems=$((problems + 1))
  fi
}

run rxc_lane good PASS "$out/good.v" --db "$database"
run rxc_lane cut_chain '^FAIL chain 1: ' "$out/bad.v" --db "$database"
short="$(grep -m1 -E '^FAIL chain 3: [0-9]+ flops, the database has [0-9]+$' "$out/cut_chain.log")"
if [ -n "$short" ] && [ "$(echo "$short" | awk '{print $NF - $4}')" -eq 1 ]; then
  echo "ok    cut_chain fails: $short"
else
  echo "wrong cut_chain: chain 3 one flop short was not caught"
  problems=$((problems + 1))
fi
unchanged_chains cut_chain '[02]'
run rxc_lane missing_netlist '^FAIL missing netlist' "$out/none.v" --db "$database"
run rxc_lane missing_database '^FAIL missing database' "$out/good.v" --db "$out/none.odb"

top=(--db "$top_database" --lane-netlist "$out/good.v" --lane-db "$database")
run rxc_top top_good PASS "$out/top_good.v" "${top[@]}"
run rxc_top top_crossed '^FAIL chain [56]: scan_out\[[56]\] follows scan_in\[[56]\]$' \
  "$out/top_bad.v" "${top[@]}"
unchanged_chains top_crossed '\([0-4]\|[7-9]\|1[0-7]\)'

if [ $problems -ne 0 ]; then
  echo "SELFTEST FAIL"
  exit 1
fi
echo "SELFTEST PASS"
