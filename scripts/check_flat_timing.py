#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from own_sta import (CORNERS, ROOT, SIGNOFF, CannotRun, Level, Report, check_annotation,
                     design_settings, fields, session)

MODES = {
    "func": (ROOT / "flow" / "rxc_top" / "func.sdc", ROOT / "flow" / "rxc_lane" / "func.sdc"),
    "shift": (ROOT / "flow" / "rxc_top" / "shift.sdc", None),
}


def check_scan_enable(lines, check, report):
    """In shift, every scan flop's SE must be held at 1; their D pins are then set false."""
    counts = fields(lines, "SCAN_D")
    if len(counts) != 1 or len(counts[0]) != 2 or not all(word.isdigit() for word in counts[0]):
        report.fail(check, "no count of scan flops held in shift")
        return
    held, scan = map(int, counts[0])
    if scan == 0:
        report.fail(check, "no scan flop found")
    elif held < scan:
        report.fail(check, f"{scan - held} of {scan} scan flops have SE not held at 1, so they would not shift")
    else:
        report.note(check, f"SE held at 1 on all {scan} scan flops, their D pins not timed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=SIGNOFF / "rxc_lane")
    parser.add_argument("--top", type=Path, default=SIGNOFF / "rxc_top")
    parser.add_argument("--sdc", type=Path, default=None,
                        help="folder holding func.sdc and shift.sdc in place of flow/rxc_top")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--mode", choices=sorted(MODES), action="append")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "own" / "flat_timing")
    args = parser.parse_args()
    args.work = args.work.resolve()
    corners = args.corner or ["slow", "fast"]
    modes = args.mode or ["func", "shift"]

    report = Report()
    lane = Level(args.lane, report)
    top = Level(args.top, report)
    missing = lane.missing(corners) + top.missing(corners)
    for path in missing:
        report.fail("inputs", f"missing {path}")
    sdc = {mode: ((args.sdc / f"{mode}.sdc") if args.sdc else MODES[mode][0]) for mode in modes}
    for mode, path in sdc.items():
        if not path.is_file():
            report.fail("inputs", f"missing {path}")
            missing.append(path)
    if missing:
        return report.finish()

    print(f"flat timing, rxc_top {args.top} with rxc_lane {args.lane}")
    for mode in modes:
        for corner in corners:
            check = f"{mode} {corner}"
            work = args.work / f"{mode}_{corner}"
            try:
                settings = design_settings(lane, top, corner, work, sdc[mode], MODES[mode][1],
                                           scan_d_free=(mode == "shift"))
                lines = session("flat_timing", work, settings,
                                ["own_sta_design.tcl", "flat_timing.tcl"])
            except CannotRun as problem:
                report.fail(check, f"cannot run: {problem}")
                continue
            check_annotation(lines, check, report)
            if mode == "shift":
                check_scan_enable(lines, check, report)
            slacks = {entry[0]: entry[1:] for entry in fields(lines, "SLACK")}
            for kind in ("setup", "hold"):
                if kind not in slacks or slacks[kind][0] == "none" or len(slacks[kind]) != 4:
                    report.fail(check, f"no {kind} path was timed")
                    continue
                slack, endpoint, start, total = slacks[kind]
                line = f"{kind} {float(slack):+.1f} ps at {endpoint} from {start}, total {total} ps"
                if float(slack) < 0:
                    report.fail(check, line)
                else:
                    report.note(check, line)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
