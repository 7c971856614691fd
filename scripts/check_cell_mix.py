#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from own_sta import ROOT, Report

SLVT_SHARE = 25.0
PARTITION_UTILIZATION = 58.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPACERS = ("CORE_SPACER", "ENDCAP", "CORE_WELLTAP", "CORE_ANTENNACELL")


# database census, run inside openroad
def census(path, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"no design in {path}")
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    data = {"design": block.getName(), "dbu": block.getDbUnitsPerMicron(),
            "core": core.dx() * core.dy(), "macro_area": 0, "cells": {}, "skipped": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            box = inst.getBBox()
            data["macro_area"] += box.getDX() * box.getDY()
            continue
        signals = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        if inst.isPhysicalOnly() or not signals or master.getType() in SPACERS:
            data["skipped"][name] = data["skipped"].get(name, 0) + 1
            continue
        entry = data["cells"].setdefault(name, [0, area])
        entry[0] += 1
    Path(out).write_text(json.dumps(data))


def load(level, odb, work, report):
    if not odb.is_file():
        report.fail(level, f"missing {odb}")
        return None
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{level}.json"
    out.unlink(missing_ok=True)
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
               str(Path(__file__).resolve()), "--census", str(odb.resolve()), str(out)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except (FileNotFoundError, subprocess.TimeoutExpired) as problem:
        report.fail(level, f"openroad cannot read {odb}: {problem}")
        return None
    if result.returncode != 0 or not out.is_file():
        report.fail(level, f"openroad cannot read {odb}: {result.stderr.strip()[-300:]}")
        return None
    data = json.loads(out.read_text())
    if data["design"] != level:
        report.fail(level, f"{odb} holds {data['design']}")
        return None
    return data


def judge(level, data, report):
    count = {flavour: 0 for flavour in FLAVOURS.values()}
    area = {flavour: 0 for flavour in FLAVOURS.values()}
    unknown = []
    for name, (number, cell_area) in data["cells"].items():
        found = FLAVOUR.search(name)
        if not found:
            unknown.append(name)
            continue
        count[FLAVOURS[found.group(1)]] += number
        area[FLAVOURS[found.group(1)]] += number * cell_area
    if unknown:
        report.fail(level, "cells of no known threshold flavour: " + ", ".join(sorted(unknown)[:5]))
    total = sum(count.values())
    if total == 0:
        report.fail(level, "no standard cells")
        return
    share = 100 * count["SLVT"] / total
    mix = ", ".join(f"{flavour} {count[flavour]} ({100 * count[flavour] / total:.1f}%)"
                    for flavour in FLAVOURS.values())
    line = f"{total} cells: {mix}; SLVT {100 * area['SLVT'] / sum(area.values()):.1f}% of cell area"
    if share > SLVT_SHARE:
        report.fail(level, f"{line}, SLVT over {SLVT_SHARE:g}%")
    else:
        report.note(level, line)

    free = data["core"] - data["macro_area"]
    if free <= 0:
        report.fail(level, "no core area outside the macros")
        return
    dbu = data["dbu"]
    utilization = 100 * sum(area.values()) / free
    sized = f", sized for {PARTITION_UTILIZATION:g}%" if level == "rxc_lane" else ""
    report.note(level, f"utilization {utilization:.1f}% of {free / dbu / dbu:.0f} um2 outside "
                       f"macros{sized}")
    skipped = sum(data["skipped"].values())
    report.note(level, f"{skipped} taps, fillers and other cells without signal pins left out")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--census":
        census(sys.argv[2], sys.argv[3])
        return 0
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=ROOT / "build" / "flow" / "rxc_lane" / "6_final.odb")
    parser.add_argument("--top", type=Path, default=ROOT / "build" / "flow" / "rxc_top" / "6_final.odb")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "own" / "cell_mix")
    args = parser.parse_args()

    report = Report()
    for level, odb in (("rxc_lane", args.lane), ("rxc_top", args.top)):
        print(f"{level} {odb}")
        data = load(level, odb, args.work, report)
        if data is not None:
            judge(level, data, report)
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
