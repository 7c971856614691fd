#!/usr/bin/env python3
"""Chooses the clock-pin moves of the flat-timing ECO round (eco_flat.tcl applies them).

A flat session (both netlists, each partition copy's parasitics, func at the
slow corner, as the project's flat timing check loads them) lists the top
registers that launch setup paths under the target into the partitions, with
the clock nets one to three buffers above each register's clock pin and the
arrival that a move there gains.

A move changes more than the moved register's clock. The clock pin and the
wire that joins it to the tap net load that net's driver, so the net and
every register and memory clocked below it come later, and the net that the
pin leaves comes earlier for everything below it. On run make-signoff-11 a
move onto a net driven by a BUFx2 clocked that net's other registers 16.5 ps
later, and a move onto a net whose driver stood 85 um from its loads put a
clock pin at the end of that wire, at 61.5 ps of slew. So each move is
costed on a model of the clock nets: the added load is the pin's capacitance
and a wire from the pin to the nearest pin of the tap net (the clock pins'
places come from the layout, --clock-pins), the delay that the driver gains
is its drive resistance times that load, and the stub adds its own Elmore
delay. A tap is taken only if
- the register's own inputs keep the capture allowance (CAPTURE),
- its clock stays within the skew limit of the latest clock pin,
- the slew estimated at the moved pin stays within sign-off's limit at the
  typical corner (SLEW_LIMIT): the slew that a second session reads there
  at the tap net's nearest pin, plus ln 9 times the driver's added delay at
  the slow corner, with ln 9 times the stub's delay added in quadrature
  (the PERI form of a ramp through an RC line), and
- no register or memory clocked below the tap net, or below the net that
  the pin leaves, is brought under the target by the clock shift of all the
  moves chosen so far (or further under it, where it was under already).
Registers are taken worst first. A register moves to the lowest tap that
brings its paths to the target plus MARGIN, and where none does, to the tap
that gains most. Failing paths that no top register launches cannot be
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
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from own_sta import CannotRun, Level, Report, check_annotation, design_settings, fields, session  # noqa: E402

# flat setup target of the moves, and the allowance above it for what the
# round's route changes besides the modelled clock wire, in ps
TARGET = 5.0
MARGIN = 5.0
# slack that a moved register's own inputs keep at the slow corner, in ps
CAPTURE = 60.0
# The clock tree's skew limit across the top and the partitions, and the
# part of it that a moved register keeps, in ps: a move may not bring a
# register's clock more than SKEW - SKEW_MARGIN before the latest clock pin.
SKEW = 100.0
SKEW_MARGIN = 5.0
# Clock wire on M4 to M7, a micrometre: capacitance in fF, from the 13.4 fF
# of the 85 um wire of run make-signoff-11's probe, and resistance in kohm,
# the kit's clock wire figure (set_wire_rc -clock in the platform's RC set),
# which is above that of M4 to M7 alone.
WIRE_CAP = 0.16
WIRE_RES = 0.0514
# ln 9: the 10-90% transition of an RC step, a multiple of its delay
SLEW_FACTOR = 2.2
# Sign-off's clock slew limit, at the typical corner: a second session reads
# the tap nets' slews there, and the slow corner's added delays, the larger,
# stand for the typical corner's.
SLEW_LIMIT = 60.0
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


def read_clock_pins(path):
    """Places of the clock nets' pins, pin: (x, y) in um, as eco_flat_clock_pins.tcl writes them."""
    places = {}
    try:
        text = path.read_text()
    except OSError as problem:
        raise CannotRun(f"no clock pin places: {problem}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            raise CannotRun(f"{path.name}:{number}: not a pin and its place: {line}")
        try:
            places[words[0]] = (float(words[1]), float(words[2]))
        except ValueError:
            raise CannotRun(f"{path.name}:{number}: not a pin and its place: {line}")
    if not places:
        raise CannotRun(f"{path.name} lists no clock pin")
    return places


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"the flat session gave {what} as {text}")


def choose_moves(lines, places, earliest, log=print, typical_lines=None):
    """The moves (register, level, net) and each moved register's gain in ps, from the session's lines;
    the slews of the tap nets' pins come from typical_lines (the typical corner's session) where given."""
    taps = {}
    for register, level, net, buffer, arrival in fields(lines, "TAP"):
        taps.setdefault(register, []).append((int(level), net, buffer, number(arrival, "a tap arrival")))
    clock_pins = {}
    for register, pin, cap, net in fields(lines, "CLOCKPIN"):
        clock_pins[register] = (pin, number(cap, "a clock pin capacitance"), net)
    drives = {}
    for name, driver, drive in fields(lines, "NET"):
        drives[name] = None if drive == "-" else number(drive, "a drive resistance")
    pins = {}
    for name, pin, slew in fields(lines if typical_lines is None else typical_lines, "PIN"):
        pins.setdefault(name, []).append((pin, number(slew, "a slew")))
    if typical_lines is not None:
        slow_pins = {(name, pin) for name, pin, _ in fields(lines, "PIN")}
        typical_pins = {(name, pin) for name, pins_of in pins.items() for pin, _ in pins_of}
        if slow_pins != typical_pins:
            raise CannotRun(f"the typical session read {len(typical_pins)} clock net pins and the slow "
                            f"one {len(slow_pins)}")
    below = {}
    for name, cell, launch, capture in fields(lines, "BELOW"):
        below.setdefault(name, {})[cell] = (number(launch, "a launch slack"), number(capture, "a capture slack"))
    launches = []
    for register, worst, count, capture, arrival in fields(lines, "LAUNCH"):
        launches.append((number(worst, "a slack"), register, int(count), number(capture, "a slack"),
                         number(arrival, "an arrival")))
    for _, register, _, _, _ in launches:
        if register not in clock_pins:
            raise CannotRun(f"the flat session gave no clock pin of {register}")
        for _, net, _, _ in taps.get(register, []):
            if net not in drives or net not in pins:
                raise CannotRun(f"the flat session gave no driver or pins of the tap net {net}")
        if clock_pins[register][2] not in drives:
            raise CannotRun(f"the flat session gave no driver of {register}'s clock net")

    def place(pin):
        if pin not in places:
            raise CannotRun(f"no place of the clock pin {pin}")
        return places[pin]

    def nearest(pin, net):
        """Distance in um from a pin to the nearest other pin of a net, and that pin's slew."""
        x, y = place(pin)
        best = None
        for other, slew in pins[net]:
            if other == pin:
                continue
            ox, oy = place(other)
            distance = abs(ox - x) + abs(oy - y)
            if best is None or distance < best[0]:
                best = (distance, slew, other)
        if best is None:
            raise CannotRun(f"{net} has no pin besides {pin}")
        return best

    target = TARGET + MARGIN
    slacks = {}
    for net_cells in below.values():
        slacks.update(net_cells)

    def one_pass(protected, log):
        shift = {}   # ps later (+) or earlier (-) than before the round, a clocked cell
        added = {}   # fF added to a net's load by the moves so far
        left = {}    # a moved register: the nets that it no longer hangs below
        moves = []
        gains = {}

        pending = {register for _, register, _, _, _ in launches} - protected

        def harm(changes):
            """The worst slack that the clock shifts bring a cell under the target to, or None. A
            launching register not yet taken counts its shift when it is taken."""
            worst = None
            for cell, delta in changes.items():
                if cell in pending or delta == 0.0:
                    continue
                launch, capture = slacks[cell]
                before = shift.get(cell, 0.0)
                after = before + delta
                # a later clock shortens the paths that the cell launches, an
                # earlier one those that it captures
                slack_before, slack_after = ((launch - before, launch - after) if delta > 0
                                             else (capture + before, capture + after))
                if slack_after < min(target, slack_before) and (worst is None or slack_after < worst[0]):
                    worst = (slack_after, cell, "launches" if delta > 0 else "captures")
            return worst

        for worst, register, count, capture, arrival in sorted(launches):
            pending.discard(register)
            pin, cap, old_net = clock_pins[register]
            old_distance, _, _ = nearest(pin, old_net)
            old_load = cap + WIRE_CAP * old_distance
            old_drive = drives[old_net] or 0.0
            register_taps = sorted(taps.get(register, []))
            options = []
            for level, net, buffer, tap_arrival in register_taps:
                drive = drives[net]
                if drive is None:
                    log(f"eco flat: {register}: no tap {level} buffers up, {net} has no library cell driver")
                    continue
                distance, near_slew, near_pin = nearest(pin, net)
                load = cap + WIRE_CAP * distance
                stub = WIRE_RES * distance * (WIRE_CAP * distance / 2 + cap)
                later = drive * (added.get(net, 0.0) + load)
                upstream = sum((drives[up] or 0.0) * added.get(up, 0.0) for up_level, up, _, _ in register_taps
                               if up_level > level)
                new_arrival = tap_arrival + upstream + later + stub
                gain = arrival - new_arrival
                # the driver's edge slows by ln 9 times its added delay, and
                # the stub's own ramp adds in quadrature (PERI)
                slew = math.hypot(near_slew + SLEW_FACTOR * later, SLEW_FACTOR * stub)
                changes = {}
                for cell in below.get(net, {}):
                    if cell != register and net not in left.get(cell, ()):
                        changes[cell] = changes.get(cell, 0.0) + drive * load
                for cell in below.get(old_net, {}):
                    if cell != register and old_net not in left.get(cell, ()):
                        changes[cell] = changes.get(cell, 0.0) - old_drive * old_load
                reasons = []
                if capture - gain < CAPTURE:
                    reasons.append(f"its inputs to {capture - gain:+.1f} ps")
                if new_arrival < earliest:
                    reasons.append(f"its clock to {new_arrival:.1f} ps, before {earliest:.1f} ps")
                if slew > SLEW_LIMIT:
                    reasons.append(f"{slew:.1f} ps of slew at its clock pin ({near_pin} has {near_slew:.1f} ps, "
                                   f"{distance:.1f} um away)")
                victim = harm(changes)
                if victim:
                    reasons.append(f"{victim[1]} {victim[2]} paths at {victim[0]:+.1f} ps")
                text = (f"{level} buffers up, above {buffer}: {gain:.1f} ps earlier, {load:.2f} fF on {net} "
                        f"({distance:.1f} um), {later:.1f} ps later there, {slew:.1f} ps of slew")
                if reasons:
                    log(f"eco flat: {register}: no tap {text}: it would take {'; '.join(reasons)}")
                    continue
                options.append((level, net, buffer, gain, load, changes, text))
            chosen = None
            for option in options:
                if worst + option[3] >= target:
                    chosen = option
                    break
            if chosen is None and options:
                chosen = max(options, key=lambda option: option[3])
                if chosen[3] <= 0.0:
                    chosen = None
            if chosen is None:
                log(f"eco flat: {register} launches {count} paths to {worst:+.1f} ps and cannot move "
                    f"(inputs {capture:+.1f} ps); with the other moves' clock shift, "
                    f"{worst - shift.get(register, 0.0):+.1f} ps")
                continue
            level, net, buffer, gain, load, changes, text = chosen
            short = "" if worst + gain >= target else f", {target - worst - gain:.1f} ps short"
            log(f"eco flat: {register} launches {count} paths to {worst:+.1f} ps (inputs {capture:+.1f} ps): "
                f"clock pin {text}{short}")
            for cell, delta in changes.items():
                shift[cell] = shift.get(cell, 0.0) + delta
            added[net] = added.get(net, 0.0) + load
            added[old_net] = added.get(old_net, 0.0) - old_load
            shift[register] = -gain
            # the nets that the moved pin no longer hangs below
            left[register] = {old_net} | {tap for tap_level, tap, _, _ in register_taps if tap_level < level}
            moves.append((register, level, net))
            gains[register] = gain
        for worst, register, count, capture, arrival in sorted(launches):
            if register not in gains and shift.get(register, 0.0):
                log(f"eco flat: {register}, not moved, launches paths to {worst - shift[register]:+.1f} ps "
                    f"with the moves' clock shift")
        worse = {register for _, register, _, _, _ in launches
                 if register not in gains and shift.get(register, 0.0) > 0.0}
        return moves, gains, worse

    # A launching register that cannot move and that the others' moves
    # clock later is protected from them in a new pass.
    protected = set()
    while True:
        messages = []
        moves, gains, worse = one_pass(protected, messages.append)
        if worse <= protected:
            break
        protected |= worse
    for line in messages:
        log(line)
    return moves, gains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off folder of the top's layout")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off folder of the partition")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--moves", type=Path, required=True)
    parser.add_argument("--repeaters", type=Path, required=True)
    parser.add_argument("--clock-pins", type=Path, required=True,
                        help="places of the clock nets' pins (eco_flat_clock_pins.tcl)")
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
    try:
        if top.missing(["typical"]) or lane.missing(["typical"]):
            raise CannotRun("no parasitics of the typical corner: " + " ".join(top.missing(["typical"])
                                                                             + lane.missing(["typical"])))
        typical = design_settings(lane, top, "typical", work / "typical", ROOT / "flow" / "rxc_top" / "func.sdc",
                                  ROOT / "flow" / "rxc_lane" / "func.sdc")
        typical["clock_nets"] = sorted({words[0] for words in fields(lines, "NET")})
        typical_lines = session("eco_flat_slews", work / "typical", typical,
                                ["own_sta_design.tcl", "../flow/rxc_top/eco_flat_slews.tcl"])
        check_annotation(typical_lines, "func typical", report)
        if report.failures:
            raise CannotRun("; ".join(report.failures))
        moves, gains = choose_moves(lines, read_clock_pins(args.clock_pins), earliest,
                                    typical_lines=typical_lines)
    except CannotRun as problem:
        print(f"eco flat: cannot run: {problem}")
        return 1
    for endpoint, start, slack in fields(lines, "OTHER"):
        print(f"eco flat: {endpoint} from {start} at {float(slack):+.1f} ps has no top register to move")
    args.moves.parent.mkdir(parents=True, exist_ok=True)
    args.moves.write_text("".join(f"{{{register}}} {level} {{{net}}}\n" for register, level, net in moves))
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
