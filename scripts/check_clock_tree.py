#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from own_sta import (CORNERS, LANES, ROOT, SIGNOFF, CannotRun, Level, Report, check_annotation,
                     design_settings, fields, session)

# insertion and skew targets of the clocking section, ps
CORE_INSERTION = 600.0
CORE_SKEW = 100.0
LANE_INSERTION = 350.0
LANE_SKEW = 80.0


def judge(check, clock, sinks, root, insertion_limit, skew_limit, report):
    count = sum(entry["count"] for entry in sinks)
    high = max(sinks, key=lambda entry: entry["high"])
    low = min(sinks, key=lambda entry: entry["low"])
    insertion = high["high"] - root
    skew = high["high"] - low["low"]
    line = (f"{clock} {count} sinks, insertion {insertion:.1f} ps at {high['high_pin']}, "
            f"skew {skew:.1f} ps down to {low['low_pin']}")
    problems = []
    if insertion > insertion_limit:
        problems.append(f"insertion over {insertion_limit:g} ps")
    if skew > skew_limit:
        problems.append(f"skew over {skew_limit:g} ps")
    if problems:
        report.fail(check, line + ": " + ", ".join(problems))
    else:
        report.note(check, line)
    return insertion, skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=SIGNOFF / "rxc_lane")
    parser.add_argument("--top", type=Path, default=SIGNOFF / "rxc_top")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "own" / "clock_tree")
    args = parser.parse_args()
    args.work = args.work.resolve()
    corners = args.corner or ["slow", "fast"]

    report = Report()
    lane = Level(args.lane, report)
    top = Level(args.top, report)
    missing = lane.missing(corners) + top.missing(corners)
    for path in missing:
        report.fail("inputs", f"missing {path}")
    if missing:
        return report.finish()

    print(f"clock trees in func, rxc_top {args.top} with rxc_lane {args.lane}")
    sdc = ROOT / "flow" / "rxc_top" / "func.sdc"
    for corner in corners:
        check = f"clocks {corner}"
        work = args.work / corner
        try:
            settings = design_settings(lane, top, corner, work, sdc)
            lines = session("clock_tree", work, settings, ["own_sta_design.tcl", "clock_tree.tcl"])
        except CannotRun as problem:
            report.fail(check, f"cannot run: {problem}")
            continue
        check_annotation(lines, check, report)
        groups = {}
        for clock, level, count, high, high_pin, low, low_pin in fields(lines, "SINKS"):
            groups[(clock, level)] = {"count": int(count), "high": float(high), "high_pin": high_pin,
                                      "low": float(low), "low_pin": low_pin}
        roots = {(instance, clock): float(time) for instance, clock, time, _ in fields(lines, "ROOT")}

        core = [groups.get(("core_clk", level)) for level in ("top",) + LANES]
        absent = [level for level, entry in zip(("top",) + LANES, core) if entry is None]
        if absent:
            report.fail(check, "no core_clk sinks in " + ", ".join(absent))
        else:
            for level, entry in zip(("top",) + LANES, core):
                report.note(check, f"core_clk in {level}: {entry['count']} sinks, "
                                   f"{entry['low']:.1f} to {entry['high']:.1f} ps")
            judge(check, "core_clk", core, 0.0, CORE_INSERTION, CORE_SKEW, report)

        for index, instance in enumerate(LANES):
            clock = f"lane_rclk{index}"
            sinks = groups.get((clock, instance))
            if sinks is None or (instance, clock) not in roots:
                report.fail(check, f"no {clock} sinks or partition pin arrival in {instance}")
                continue
            root = roots[(instance, clock)]
            report.note(check, f"{clock} reaches {instance}/lane_rclk at {root:.1f} ps")
            judge(check, f"{clock} from {instance}/lane_rclk", [sinks], root, LANE_INSERTION,
                  LANE_SKEW, report)
            strays = [level for (name, level) in groups if name == clock and level != instance]
            if strays:
                report.note(check, f"{clock} also clocks registers in " + ", ".join(strays))
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
