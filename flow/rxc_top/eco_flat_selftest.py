#!/usr/bin/env python3
"""Self-test of the flat-timing round's choice of clock pin moves and of the flat step's swaps.

Runs the round's flat sessions (eco_flat_paths.tcl, eco_flat_vt_paths.tcl)
on a small clock tree at the slow corner, and the choice (eco_flat.py) on
those lines and on hand-written session lines (tests/cases/eco_flat/), and
fails unless each gives the expected decision and each bad input stops the
choice with an error.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "flow" / "rxc_top"))
from own_sta import CannotRun, liberty  # noqa: E402
import eco_flat  # noqa: E402
import eco_flat_vt  # noqa: E402

CASES = ROOT / "tests" / "cases" / "eco_flat"
failures = []


def expect(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def sta_lines(work, script):
    """The lines that a flat session script prints on the small clock tree."""
    lines = [f"read_liberty {{{path}}}" for path in liberty("slow", work)]
    lines += [
        f"read_verilog {{{CASES / 'clock_tree.v'}}}",
        "link_design top",
        "create_clock -name core_clk -period 100 [get_ports core_clk]",
        "set_propagated_clock [all_clocks]",
        "set_input_delay 0 -clock core_clk [get_ports din]",
        "set_output_delay 0 -clock core_clk [get_ports dout]",
        "set rxc(eco_target) 5.0",
        f"source {{{ROOT / 'flow' / 'rxc_top' / script}}}",
    ]
    path = work / (script + ".run.tcl")
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_splash", "-no_init", "-exit", str(path)], capture_output=True,
                            text=True, timeout=600)
    if result.returncode != 0:
        raise SystemExit(f"eco_flat_selftest: sta stopped on {script}: {result.stderr[-500:]}")
    return result.stdout.splitlines()


def choose(lines, places, earliest=-1e9):
    said = []
    moves, gains = eco_flat.choose_moves(lines, eco_flat.read_clock_pins(places), earliest, said.append)
    return moves, said


def main():
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        lines = sta_lines(work, "eco_flat_paths.tcl")
        launches = {words[0] for words in eco_flat.fields(lines, "LAUNCH")}
        expect(launches == {"r1", "q1"}, f"the move session lists r1 and q1 as launching registers ({sorted(launches)})")
        nets = {words[0]: words[1:] for words in eco_flat.fields(lines, "NET")}
        expect(nets.get("n2", [""])[0] == "b1/Y" and float(nets["n2"][1]) > 5.0,
               f"the BUFx2 b1 drives n2 with a drive resistance over 5 kohm ({nets.get('n2')})")
        below_n1 = {words[1] for words in eco_flat.fields(lines, "BELOW") if words[0] == "n1"}
        expect(below_n1 == {"r1", "q1", "q2", "u_lane0/lr"},
               f"the registers below n1 include the partition's, through its port ({sorted(below_n1)})")
        moves, said = choose(lines, CASES / "clock_tree_places.txt")
        expect(moves == [], f"no move on the small tree, where each would clock q1 or the partition later ({moves})")
        expect(any(line.startswith("eco flat: r1: no tap 1 buffers up") and "q1 launches paths" in line
                   for line in said), "r1's move onto the BUFx2's net is refused for q1's paths")

        vt_lines = sta_lines(work, "eco_flat_vt_paths.tcl")
        seed, _ = eco_flat_vt.seed_lines(vt_lines)
        swapped = {line.split()[0] for line in seed}
        expect(swapped == {"i1", "i2", "r1", "q1"},
               f"the flat step takes the top cells of the short paths' data parts faster, not the capturing "
               f"q2 nor the partition's cells ({sorted(swapped)})")
        try:
            eco_flat_vt.seed_lines([line for line in vt_lines if not line.startswith("PATH ")])
            expect(False, "the flat step stops on a session whose path count disagrees")
        except CannotRun:
            expect(True, "the flat step stops on a session whose path count disagrees")

    places = CASES / "session_places.txt"
    moves, said = choose((CASES / "session_accept.txt").read_text().splitlines(), places)
    expect(moves == [("r", 1, "A")], f"a move onto a strong driver's net that harms nothing is taken ({moves})")
    moves, said = choose((CASES / "session_weak_driver.txt").read_text().splitlines(), places)
    expect(moves == [] and any("v launches paths at" in line for line in said),
           "a move onto a BUFx2's net that brings its other register under the target is refused")
    moves, said = choose((CASES / "session_slew.txt").read_text().splitlines(), places)
    expect(moves == [] and any("of slew at its clock pin" in line for line in said),
           "a move onto a net whose nearest pin has 58 ps of slew is refused")
    slew_lines = (CASES / "session_slew.txt").read_text().splitlines()
    typical = [line for line in (CASES / "session_accept.txt").read_text().splitlines() if line.startswith("PIN ")]
    said = []
    moves, _ = eco_flat.choose_moves(slew_lines, eco_flat.read_clock_pins(places), -1e9, said.append,
                                     typical_lines=typical)
    expect(moves == [("r", 1, "A")],
           f"the same move is taken where the typical corner's session reads 30 ps at that pin ({moves})")
    try:
        eco_flat.choose_moves(slew_lines, eco_flat.read_clock_pins(places), -1e9, said.append,
                              typical_lines=typical[1:])
        expect(False, "the choice stops when the typical session lacks a pin of the slow one")
    except CannotRun:
        expect(True, "the choice stops when the typical session lacks a pin of the slow one")
    moves, said = choose((CASES / "session_accept.txt").read_text().splitlines(), places, earliest=470.0)
    expect(moves == [] and any("before 470.0 ps" in line for line in said),
           "a move that brings the clock before the skew limit's earliest arrival is refused")
    try:
        choose((CASES / "session_accept.txt").read_text().splitlines(), CASES / "session_places_short.txt")
        expect(False, "the choice stops on a clock pin without a place")
    except CannotRun:
        expect(True, "the choice stops on a clock pin without a place")
    try:
        lines = [line for line in (CASES / "session_accept.txt").read_text().splitlines()
                 if not line.startswith("NET A")]
        choose(lines, places)
        expect(False, "the choice stops on a tap net without its driver")
    except CannotRun:
        expect(True, "the choice stops on a tap net without its driver")

    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
