#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

from own_sta import (CORNERS, ROOT, SIGNOFF, CannotRun, Level, Report, check_annotation, fields,
                     liberty, session, tcl_list)

# the buffer pointers of the lockstep section: 7-bit Gray codes, 700 ps a bit,
# arrivals within 150 ps of each other
POINTER_BITS = 7
BIT_DELAY = 700.0
BUS_SPREAD = 150.0
BUSES = {
    "u_buffer_read.u_write_sync": ("write pointer", "lane_rclk"),
    "u_buffer_write.u_read_sync": ("read pointer", "core_clk"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=SIGNOFF / "rxc_lane")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow" / "rxc_lane" / "func.sdc")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "own" / "gray_bus")
    args = parser.parse_args()
    args.work = args.work.resolve()
    corners = args.corner or ["slow", "fast"]

    report = Report()
    lane = Level(args.lane, report)
    missing = lane.missing(corners) + ([] if args.sdc.is_file() else [str(args.sdc)])
    for path in missing:
        report.fail("inputs", f"missing {path}")
    if missing:
        return report.finish()

    print(f"gray pointer buses, rxc_lane {args.lane}")
    for corner in corners:
        check = f"gray {corner}"
        work = args.work / corner
        try:
            settings = {
                "corner": corner,
                "liberty": liberty(corner, work),
                "netlists": [lane.netlist],
                "top": "rxc_lane",
                "parasitics": [tcl_list([lane.spef(corner), ""])],
                "sdc": args.sdc.resolve(),
                "lane_sdc": "",
                "lanes": [],
            }
            lines = session("gray_bus", work, settings, ["own_sta_design.tcl", "gray_bus.tcl"])
        except CannotRun as problem:
            report.fail(check, f"cannot run: {problem}")
            continue
        check_annotation(lines, check, report)
        bits = {}
        for entry in fields(lines, "BIT"):
            bits.setdefault(entry[0], []).append(entry[1:])
        for sync, (bus, launch_clock) in BUSES.items():
            judge_bus(check, sync, bus, launch_clock, bits.get(sync, []), report)
    return report.finish()


def judge_bus(check, sync, bus, launch_clock, entries, report):
    arrivals = {}
    for entry in entries:
        pin = entry[0]
        if entry[1] == "none":
            report.fail(check, f"{bus} bit at {pin} has no timed path")
            continue
        start, clock, launched, arrival = entry[1:]
        if clock != launch_clock:
            report.fail(check, f"{bus} bit at {pin} is launched from {start} on {clock}, "
                               f"not on {launch_clock}")
            continue
        delay = float(arrival) - float(launched)
        arrivals[pin] = float(arrival)
        line = f"{bus} {start} to {pin}: {delay:.1f} ps"
        if delay > BIT_DELAY:
            report.fail(check, f"{line}, over {BIT_DELAY:g} ps")
        else:
            report.note(check, line)
    if len(entries) != POINTER_BITS:
        report.fail(check, f"{bus} has {len(entries)} first-stage bits in {sync}, "
                           f"{POINTER_BITS} expected")
    if len(arrivals) >= 2:
        late = max(arrivals, key=arrivals.get)
        early = min(arrivals, key=arrivals.get)
        spread = arrivals[late] - arrivals[early]
        line = f"{bus} arrivals spread {spread:.1f} ps, {early} to {late}"
        if spread > BUS_SPREAD:
            report.fail(check, f"{line}, over {BUS_SPREAD:g} ps")
        else:
            report.note(check, line)


if __name__ == "__main__":
    sys.exit(main())
