#!/usr/bin/env python3
"""Chooses the clock-pin moves of the flat-timing ECO round (eco_flat.tcl applies them).

A flat session (both netlists, each partition copy's parasitics, func at the
slow corner, as the project's flat timing check loads them) lists the top
registers that launch setup paths under the target into the partitions, with
the clock nets one to three buffers above each register's clock pin and the
arrival that a move there gains. A register moves to the lowest net whose
gain covers its shortfall plus a wire allowance, as long as its own inputs
keep the capture allowance; where no net covers it, to the highest net that
keeps that allowance. Failing paths that no top register launches cannot be
mended so and are listed.

A path whose slack after its launch register's move is still under
REPEAT_BELOW gets a repeater half-way along each top-level wire on it whose
own delay is REPEAT_WIRE or more: a long wire driven from one end loses
delay with the square of its length and hands a slow edge to its load, and
at a partition pin that slow edge costs the partition's first cell more
than its timing view, taken at no input slew, says (run top-eco-flat-1's
record). One repeater serves a net and takes all of its loads that such
paths reach. The repeaters go to a second file, one line a net:
net driver_pin {load_pin ...} wire_ps, the longest of those wires.
"""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from own_sta import CannotRun, Level, Report, check_annotation, design_settings, fields, session  # noqa: E402

# flat setup target of the moves, and the allowance for the longer clock wire
# to the new net, in ps
TARGET = 5.0
WIRE = 5.0
# slack that a moved register's own inputs keep at the slow corner, in ps
CAPTURE = 60.0
# The clock tree's skew limit across the top and the partitions, and the
# part of it that a moved register keeps, in ps: a move may not bring a
# register's clock more than SKEW - SKEW_MARGIN before the latest clock pin.
SKEW = 100.0
SKEW_MARGIN = 5.0
# repeaters: on paths still under REPEAT_BELOW after the moves, on each wire
# of REPEAT_WIRE or more, in ps
REPEAT_BELOW = 20.0
REPEAT_WIRE = 30.0


def failing_paths(lines):
    """The failing paths of the session's full report: start, end, slack and the wires along each."""
    try:
        first = lines.index("PATHS BEGIN")
        last = lines.index("PATHS END")
    except ValueError:
        raise CannotRun("the flat session printed no full report of the failing paths")
    paths = []
    for block in "\n".join(lines[first + 1:last]).split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \(", block, re.M)
        if "data arrival time" not in block or not end or not slack:
            raise CannotRun(f"a path from {start} in the full report has no endpoint, arrival or slack")
        wires = []
        net = driver = None
        for line in block.split("data arrival time")[0].splitlines():
            named = re.match(r"^\s+(\S+) \(net\)$", line)
            if named:
                net = named.group(1)
                continue
            pin = re.match(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+ [v^] (\S+) \(\S+\)$", line)
            if not pin:
                continue
            delay, name = float(pin.group(1)), pin.group(2)
            if re.match(r"^\s+\d+\s+[\d.]+\s+", line):
                driver = name
            elif net is not None and driver is not None:
                wires.append((net, driver, name, delay))
                net = None
        paths.append((start, end.group(1), float(slack.group(1)), wires))
    return paths


def repeaters(paths, gains):
    """Nets that get a repeater: top-level wires of REPEAT_WIRE or more on paths still under REPEAT_BELOW."""
    chosen = {}
    for start, end, slack, wires in paths:
        register = start.rsplit("/", 1)[0] if "/" in start else start
        after = slack + gains.get(register, 0.0)
        if after >= REPEAT_BELOW:
            continue
        for net, driver, load, delay in wires:
            top_level = "/" not in net and not re.match(r"^u_lane\d/", driver)
            if top_level and delay >= REPEAT_WIRE:
                entry = chosen.setdefault(net, {"driver": driver, "loads": {}, "after": after, "end": end})
                if entry["driver"] != driver:
                    raise CannotRun(f"net {net} has two drivers in the report, {entry['driver']} and {driver}")
                entry["loads"][load] = max(delay, entry["loads"].get(load, 0.0))
                if after < entry["after"]:
                    entry["after"], entry["end"] = after, end
    return sorted(chosen.items(), key=lambda item: item[1]["after"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top's layout")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off folder of the partition")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--moves", type=Path, required=True)
    parser.add_argument("--repeaters", type=Path, required=True)
    args = parser.parse_args()
    work = args.work.resolve()

    report = Report()
    lane = Level(args.lane, report)
    top = Level(args.top, report)
    missing = lane.missing(["slow"]) + top.missing(["slow"])
    if missing:
        for path in missing:
            print(f"eco flat: missing {path}")
        return 1
    settings = design_settings(lane, top, "slow", work, ROOT / "flow" / "rxc_top" / "func.sdc",
                               ROOT / "flow" / "rxc_lane" / "func.sdc")
    settings["eco_target"] = TARGET
    try:
        lines = session("eco_flat_paths", work, settings,
                        ["own_sta_design.tcl", "../flow/rxc_top/eco_flat_paths.tcl"])
    except CannotRun as problem:
        print(f"eco flat: cannot run: {problem}")
        return 1
    check_annotation(lines, "func slow", report)
    if report.failures:
        for line in report.failures:
            print(f"eco flat: {line}")
        return 1

    failing = fields(lines, "FAILING")
    if len(failing) != 1 or len(failing[0]) != 2:
        print("eco flat: the flat session gave no count of failing paths")
        return 1
    print(f"eco flat: {failing[0][0]} endpoints under +{TARGET:.0f} ps, worst {failing[0][1]} ps")
    latest = fields(lines, "LATEST")
    if len(latest) != 1 or len(latest[0]) != 2:
        print("eco flat: the flat session gave no latest clock arrival")
        return 1
    earliest = float(latest[0][0]) - SKEW + SKEW_MARGIN
    print(f"eco flat: latest clock pin {latest[0][1]} at {float(latest[0][0]):.1f} ps; "
          f"no moved clock pin before {earliest:.1f} ps")
    taps = {}
    for register, level, net, buffer, arrival in fields(lines, "TAP"):
        taps.setdefault(register, []).append((int(level), net, buffer, float(arrival)))
    moves = []
    gains = {}
    for register, worst, count, capture, arrival in fields(lines, "LAUNCH"):
        worst, capture, arrival = float(worst), float(capture), float(arrival)
        need = TARGET - worst + WIRE
        chosen = None
        for level, net, buffer, tap_arrival in sorted(taps.get(register, [])):
            gain = arrival - tap_arrival
            if capture - gain < CAPTURE or tap_arrival < earliest:
                break
            chosen = (level, net, buffer, gain)
            if gain >= need:
                break
        if chosen is None:
            print(f"eco flat: {register} launches {count} paths to {worst:+.1f} ps and cannot move "
                  f"(inputs {capture:+.1f} ps)")
            continue
        level, net, buffer, gain = chosen
        short = "" if gain >= need else f", {need - gain:.1f} ps short"
        print(f"eco flat: {register} launches {count} paths to {worst:+.1f} ps (inputs {capture:+.1f} ps): "
              f"clock pin {level} buffers up, above {buffer}, {gain:.1f} ps earlier{short}")
        moves.append(f"{register} {level} {net}")
        gains[register] = gain - WIRE
    for endpoint, start, slack in fields(lines, "OTHER"):
        print(f"eco flat: {endpoint} from {start} at {float(slack):+.1f} ps has no top register to move")
    args.moves.parent.mkdir(parents=True, exist_ok=True)
    args.moves.write_text("".join(f"{{{line.split()[0]}}} {line.split()[1]} {{{line.split()[2]}}}\n"
                                  for line in moves))
    print(f"eco flat: {len(moves)} moves written to {args.moves}")
    try:
        paths = failing_paths(lines)
    except CannotRun as problem:
        print(f"eco flat: cannot run: {problem}")
        return 1
    if len(paths) != int(failing[0][0]):
        print(f"eco flat: the full report holds {len(paths)} paths, the session counted {failing[0][0]}")
        return 1
    try:
        chosen = repeaters(paths, gains)
    except CannotRun as problem:
        print(f"eco flat: cannot run: {problem}")
        return 1
    lines = []
    for net, entry in chosen:
        loads = sorted(entry["loads"])
        wire = max(entry["loads"].values())
        print(f"eco flat: repeater on {net} from {entry['driver']} to {', '.join(loads)}, wire to "
              f"{wire:.1f} ps, on the path to {entry['end']} at {entry['after']:+.1f} ps after the moves")
        lines.append(f"{{{net}}} {{{entry['driver']}}} {{{' '.join(loads)}}} {wire:.1f}\n")
    args.repeaters.write_text("".join(lines))
    print(f"eco flat: {len(chosen)} repeaters written to {args.repeaters}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
