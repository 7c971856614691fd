#!/usr/bin/env python3
"""Slew at every pin of the clock trees, both levels flat, at each corner and mode.

The constraints set no slew limit of their own on clock paths, so two
limits apply: every pin of the trees (buffers, inverters, gates, muxes,
partition ports, and register and memory clock pins) keeps the constraints'
max_transition of 320 ps at every corner and mode, and at the typical corner
the register and memory clock pins keep the 60 ps that sign-off holds the
top's own register clock pins to, here for the partitions' registers in the
top's clock tree as well. The worst slew of each kind is reported at every
corner and mode.
"""

import argparse
import sys
from pathlib import Path

from own_sta import (CORNERS, ROOT, SIGNOFF, CannotRun, Level, Report, check_annotation,
                     design_settings, fields, session)

MODES = {
    "func": (ROOT / "flow" / "rxc_top" / "func.sdc", ROOT / "flow" / "rxc_lane" / "func.sdc"),
    "shift": (ROOT / "flow" / "rxc_top" / "shift.sdc", None),
}
# ps: the constraints' max_transition, and sign-off's clock slew limit at
# registers' clock pins, at the typical corner
TREE_LIMIT = 320.0
REGISTER_LIMIT = {"typical": 60.0}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=SIGNOFF / "rxc_lane")
    parser.add_argument("--top", type=Path, default=SIGNOFF / "rxc_top")
    parser.add_argument("--corner", choices=sorted(CORNERS), action="append")
    parser.add_argument("--mode", choices=sorted(MODES), action="append")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "own" / "clock_slew")
    args = parser.parse_args()
    args.work = args.work.resolve()
    corners = args.corner or ["slow", "typical", "fast"]
    modes = args.mode or ["func", "shift"]

    report = Report()
    lane = Level(args.lane, report)
    top = Level(args.top, report)
    missing = lane.missing(corners) + top.missing(corners)
    for path in missing:
        report.fail("inputs", f"missing {path}")
    if missing:
        return report.finish()

    print(f"clock slew, rxc_top {args.top} with rxc_lane {args.lane}")
    for mode in modes:
        for corner in corners:
            check = f"clock slew {mode} {corner}"
            work = args.work / f"{mode}_{corner}"
            register_limit = REGISTER_LIMIT.get(corner)
            try:
                settings = design_settings(lane, top, corner, work, MODES[mode][0], MODES[mode][1])
                settings["tree_limit"] = TREE_LIMIT
                settings["register_limit"] = "" if register_limit is None else register_limit
                lines = session("clock_slew", work, settings, ["own_sta_design.tcl", "clock_slew.tcl"])
            except CannotRun as problem:
                report.fail(check, f"cannot run: {problem}")
                continue
            check_annotation(lines, check, report)
            worst = {kind: fields(lines, kind.upper()) for kind in ("tree", "registers")}
            over = {entry[0]: entry[1] for entry in fields(lines, "OVER")}
            pins = fields(lines, "PIN")
            for kind, limit in (("tree", TREE_LIMIT), ("registers", register_limit)):
                if len(worst[kind]) != 1 or len(worst[kind][0]) != 3:
                    report.fail(check, f"no {kind} slew was read")
                    continue
                count, slew, pin = worst[kind][0]
                line = f"{kind}: worst {float(slew):.1f} ps at {pin} of {count} pins"
                if limit is None:
                    report.note(check, line + " (no limit at this corner)")
                    continue
                if kind not in over or not over[kind].isdigit():
                    report.fail(check, f"no count of {kind} pins over {limit:g} ps")
                    continue
                if int(over[kind]):
                    report.fail(check, line + f": {over[kind]} pins over {limit:g} ps")
                    for _, name, value in (entry for entry in pins if entry[0] == kind):
                        report.note(check, f"over: {name} {float(value):.1f} ps")
                else:
                    report.note(check, line + f", limit {limit:g} ps")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
