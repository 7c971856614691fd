#!/usr/bin/env python3
"""The threshold-voltage ECO round on the routed top (sessions in eco_vt.tcl).

Each round runs a setup session (func, slow corner), which moves cells on
failing setup paths to a faster threshold voltage and lists the func setup
slack of every cell, then one hold session for each mode and corner that
sign-off times (func and shift; slow, typical and fast), which move cells on
failing hold paths to a slower one. A cell moves in one direction only, so
the rounds end; they stop when a round's hold sessions find nothing to do,
or after --rounds rounds. The last setup session writes the database. A
seed (--seed) gives swaps that the sessions apply first and count as their
own, so that a seeded cell is barred from the other direction. The
report lists every session's figures before and after its swaps; the last
round's hold sessions give the figures of the result at each mode and
corner, and its setup session those of func at the slow corner.

A session that fails, or a swap list that a session cannot read, stops the
round with an error. Setup or hold still under target after the last round
is reported, not an error: sign-off judges the result.
"""
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HOLD_SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("slow", "typical", "fast")]


def read_swaps(path):
    swaps = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[3] not in ("fast", "slow"):
                raise SystemExit(f"eco_vt.py: {path}:{number}: not a swap: {line}")
            swaps[words[0]] = words[1:]
    return swaps


def write_swaps(path, swaps):
    with open(path, "w") as file:
        for name in sorted(swaps):
            file.write(" ".join([name] + swaps[name]) + "\n")


def comments(path):
    with open(path) as file:
        return [line.rstrip("\n") for line in file if line.startswith("#")]


def run_session(args, state, tag, mode, corner, role, swaps_file, slack_file, odb=""):
    out = os.path.join(state, f"{tag}.txt")
    log = os.path.join(state, f"{tag}.log")
    env = dict(os.environ)
    env.update({
        "QT_QPA_PLATFORM": "offscreen",
        "TOP_VT_IN": args.input,
        "TOP_VT_MODE": mode,
        "TOP_VT_CORNER": corner,
        "TOP_VT_ROLE": role,
        "TOP_VT_PARASITICS": args.parasitics,
        "TOP_VT_SWAPS": swaps_file,
        "TOP_VT_SLACK": slack_file,
        "TOP_VT_OUT": out,
        "TOP_VT_ODB": odb,
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_vt.tcl")
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", "-log", log, script]
    result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(out):
        raise SystemExit(f"eco_vt.py: session {tag} failed (exit {result.returncode}), see {log}")
    with open(log) as file:
        for line in file:
            if line.startswith("[ERROR") or line.startswith("Error"):
                raise SystemExit(f"eco_vt.py: session {tag}: {line.strip()}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--input", required=True, help="routed database in TOP_BUILD, without .odb")
    parser.add_argument("--output", required=True, help="database to write in TOP_BUILD, without .odb")
    parser.add_argument("--parasitics", required=True, help="sign-off's parasitics folder of that layout")
    parser.add_argument("--jobs", type=int, default=6, help="hold sessions at once")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", help="swaps to apply first, in the form of a session's swap list "
                        "(the flat step's, eco_flat_vt.py)")
    args = parser.parse_args()
    build = os.environ["TOP_BUILD"]
    for name in ("SS.spef", "TT.spef", "FF.spef"):
        if not os.path.isfile(os.path.join(args.parasitics, name)):
            raise SystemExit(f"eco_vt.py: no {name} in {args.parasitics}")
    state = os.path.join(build, args.output + ".d")
    shutil.rmtree(state, ignore_errors=True)
    os.makedirs(state)
    report_path = os.path.join(build, args.output + ".rpt")
    report = [f"threshold-voltage ECO round on {args.input}, parasitics {args.parasitics}"]

    swaps = read_swaps(args.seed) if args.seed else {}
    if args.seed:
        report += [f"seed: {len(swaps)} cells faster from {args.seed}"]
    swaps_file = os.path.join(state, "swaps_0.txt")
    write_swaps(swaps_file, swaps)
    slack_file = os.path.join(state, "setup_slack.txt")
    converged = False
    last_odb = ""
    last_hold = []
    for number in range(1, args.rounds + 1):
        odb = os.path.join(state, f"setup_{number}.odb")
        out = run_session(args, state, f"setup_{number}", "func", "slow", "setup", swaps_file, slack_file, odb)
        fast = read_swaps(out)
        swaps.update(fast)
        report += [f"\nround {number}: setup session (func, slow): {len(fast)} cells faster"]
        report += ["  " + line for line in comments(out)]
        swaps_file = os.path.join(state, f"swaps_{number}s.txt")
        write_swaps(swaps_file, swaps)
        last_odb = odb

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {
                (mode, corner): pool.submit(run_session, args, state, f"hold_{number}_{mode}_{corner}", mode, corner,
                                            "hold", swaps_file, slack_file)
                for mode, corner in HOLD_SCENES
            }
            outs = {scene: future.result() for scene, future in futures.items()}
        slow = {}
        for scene in HOLD_SCENES:
            found = read_swaps(outs[scene])
            report += [f"round {number}: hold session ({scene[0]}, {scene[1]}): {len(found)} cells slower"]
            report += ["  " + line for line in comments(outs[scene])]
            for name, (before, now, direction) in found.items():
                # several sessions may slow one cell: the slowest step stands
                if name in slow and "RLS".index(slow[name][1].rsplit("_", 1)[1][0]) <= "RLS".index(now.rsplit("_", 1)[1][0]):
                    continue
                slow[name] = [before, now, direction]
        last_hold = [outs[scene] for scene in HOLD_SCENES]
        swaps.update(slow)
        swaps_file = os.path.join(state, f"swaps_{number}h.txt")
        write_swaps(swaps_file, swaps)
        if not slow:
            converged = True
            break

    if not converged:
        # the last hold sessions changed cells after the last setup session:
        # one more session writes the database with every swap, and its
        # figures stand for func at the slow corner
        odb = os.path.join(state, "check.odb")
        out = run_session(args, state, "check", "func", "slow", "check", swaps_file, slack_file, odb)
        report += [f"\nno round without hold changes in {args.rounds} rounds; check session (func, slow):"]
        report += ["  " + line for line in comments(out)]
        last_odb = odb

    faster = sum(1 for value in swaps.values() if value[2] == "fast")
    report += [f"\nresult: {len(swaps)} cells swapped ({faster} faster, {len(swaps) - faster} slower), "
               + ("converged" if converged else "not converged")]
    for name in sorted(swaps):
        report.append("  swap " + " ".join([name] + swaps[name]))
    shutil.copyfile(last_odb, os.path.join(build, args.output + ".odb"))
    write_swaps(os.path.join(build, args.output + "_swaps.txt"), swaps)
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[-len(swaps) - 1:]) if swaps else report[-1])


if __name__ == "__main__":
    sys.exit(main())
