#!/usr/bin/env python3
"""Flat step of the second threshold-voltage round: swaps for the paths that flat timing reads short.

The flat-timing round routes every net again, and on run make-signoff-11 its
route added 7.2 fF to one net of a path into a partition (about 27 ps at the
slow corner), which the round's choice of moves, made on the layout before
it, could not count. Sign-off times a partition through its timing view and
the second threshold-voltage round's sessions read sign-off's timing, so a
path that only flat timing reads short needs a step of its own. A flat
session (both netlists, each partition copy's parasitics, func at the slow
corner, as the project's flat timing check loads them, on sign-off's
netlist and parasitics of the routed layout) lists the setup paths under
TARGET, and each top cell on a path's data part that is not SLVT yet takes
the SLVT flavour. The swaps go to the round (eco_vt.py --seed) ahead of its
own sessions, which then repair hold and count these cells as moved faster,
so that no hold session slows them again.

Output: the seed file, one line a cell, instance master_before master_after
fast, as eco_vt.py reads swaps.
"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from own_sta import CannotRun, Level, Report, check_annotation, design_settings, fields, session  # noqa: E402

# flat setup slack under which a path's top cells take the SLVT flavour, in ps
TARGET = 5.0


def seed_lines(lines):
    """The seed's lines and the report's, from the flat session's lines."""
    counts = fields(lines, "FLATVT")
    if len(counts) != 1 or len(counts[0]) != 2:
        raise CannotRun("the flat session gave no count of paths under the target")
    count, worst = int(counts[0][0]), float(counts[0][1])
    paths = fields(lines, "PATH")
    if len(paths) != count:
        raise CannotRun(f"the flat session counted {count} paths and listed {len(paths)}")
    report = [f"eco flat vt: {count} flat setup paths under +{TARGET:.0f} ps, worst {worst:+.1f} ps"]
    for endpoint, start, slack, cells, swappable in paths:
        report.append(f"eco flat vt: {endpoint} from {start} at {float(slack):+.1f} ps: "
                      f"{cells} top cells on its data part, {swappable} taken faster here")
    seed = []
    for words in fields(lines, "SWAP"):
        if len(words) != 3 or not words[1].endswith(("_R", "_L")) or not words[2].endswith("_SL"):
            raise CannotRun(f"the flat session gave a swap that is not one: {' '.join(words)}")
        seed.append(f"{words[0]} {words[1]} {words[2]} fast")
    report.append(f"eco flat vt: {len(seed)} cells to SLVT")
    return seed, report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top's routed layout")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off folder of the partition")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seed", type=Path, required=True, help="swaps to write")
    args = parser.parse_args()
    work = args.work.resolve()
    report = Report()
    lane = Level(args.lane, report)
    top = Level(args.top, report)
    missing = lane.missing(["slow"]) + top.missing(["slow"])
    if missing:
        for path in missing:
            print(f"eco flat vt: missing {path}")
        return 1
    settings = design_settings(lane, top, "slow", work, ROOT / "flow" / "rxc_top" / "func.sdc",
                               ROOT / "flow" / "rxc_lane" / "func.sdc")
    settings["eco_target"] = TARGET
    try:
        lines = session("eco_flat_vt_paths", work, settings,
                        ["own_sta_design.tcl", "../flow/rxc_top/eco_flat_vt_paths.tcl"])
        check_annotation(lines, "func slow", report)
        if report.failures:
            for line in report.failures:
                print(f"eco flat vt: {line}")
            return 1
        seed, lines_out = seed_lines(lines)
    except CannotRun as problem:
        print(f"eco flat vt: cannot run: {problem}")
        return 1
    print("\n".join(lines_out))
    args.seed.parent.mkdir(parents=True, exist_ok=True)
    args.seed.write_text("".join(line + "\n" for line in seed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
