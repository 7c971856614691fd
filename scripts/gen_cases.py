#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, ROOT)

from model import lockstep  # noqa: E402
from model import rxc_model as arith  # noqa: E402
from model import stimulus  # noqa: E402
from model.lockstep import CORE_PERIOD_PS, Command, Event, Scenario, ScenarioError  # noqa: E402

NOMINAL_FS = 8_000_000
FAST_FS = 7_999_200
SLOW_FS = 8_000_800
MAX_EVENTS = 8
MAX_SIMULATED_NS = 15_000
ALL = (0, 1, 2, 3)

# operation codes that the decoder consumes and ignores
UNKNOWN_OPS = (0x00, 0x01, 0x0F, 0x11, 0x21, 0x3F, 0x41, 0x4F, 0x51, 0x60, 0x7F, 0x80, 0xA5, 0xFF)

# bins whose coefficients fill the top of the 16-bit range
TOP_RANGE_BINS = (1, 6, 13, 22, 30)

# first stream line when the host loads a full coefficient set and kernel
FIRST_LINE = 112
GAP_LINES = 24

# lane cycles that a paced lane waits before each block, below the stream gap
PACE_PAUSE_LINES = 5

# core cycles from a release that the model plans to the lanes' take of the
# block in the testbench
TAKE_LATE_CYCLES = 11


def top_range(rng, coefficients, bins):
    # every part in the top quarter of its range, so that the top booth digit
    # of the part is +2 or -2
    for lane in coefficients:
        for k in bins:
            for term in range(4):
                parts = []
                for _ in range(2):
                    high = rng.choice((rng.randint(24576, 32767), 32767))
                    low = rng.choice((rng.randint(-32768, -24577), -32768))
                    parts.append(rng.choice((high, low)))
                lane[k][term] = tuple(parts)
    return coefficients


def ppm_period(ppm):
    return round(NOMINAL_FS / (1 + ppm * 1e-6))


def words_for(blocks):
    return 16 + 12 * (blocks - 1)


class Case:
    def __init__(self, name, seed, periods, offsets_ps, delay_ps=1500):
        self.name = name
        self.rng = random.Random(seed)
        self.lanes = [stimulus.LaneLines(p, o) for p, o in zip(periods, offsets_ps)]
        self.delay_ps = delay_ps
        self.commands = []
        self.windows = []
        self.events = []
        self.backpressure = None
        self.waiting_host = False
        self.figures = False
        self.description = ""
        self.plan = None
        self.outcome = None

    # stimulus

    def stream(self, lanes, line, blocks, extra=0, level=None, peak=None, count=None):
        count = count if count is not None else words_for(blocks) + extra
        for n in lanes:
            lane = self.lanes[n]
            if len(lane.lines) > line:
                raise ValueError(f"{self.name}: lane {n} already has {len(lane.lines)} lines, not {line}")
            lane.idle(line - len(lane.lines))
            chosen_level = level if level is not None else self.rng.uniform(0.08, 0.45)
            chosen_peak = peak if peak is not None else self.rng.random() < 0.35
            lane.words(stimulus.stream_words(self.rng, count, chosen_level, chosen_peak))
        return line + count

    def at(self, cycle, words, anchor=None):
        if isinstance(words, int):
            words = [words]
        for word in words:
            self.commands.append(Command(cycle, word, anchor))
        return cycle + len(words)

    def load_set(self, cycle, coefficients=None, anchor=None):
        coefficients = coefficients or stimulus.random_coefficients(self.rng)
        for address, word in enumerate(arith.coefficient_words(coefficients)):
            cycle = self.at(cycle, arith.coefficient_command(address, word), anchor)
        return cycle

    def load_kernel(self, cycle, words=None, anchor=None, addresses=range(256)):
        words = words or stimulus.random_kernel(self.rng)
        for address in addresses:
            cycle = self.at(cycle, arith.kernel_command(address, words[address]), anchor)
        return cycle

    def filler(self, cycle, count):
        for _ in range(count):
            op = self.rng.choice(UNKNOWN_OPS)
            cycle = self.at(cycle, op << 56 | self.rng.getrandbits(56))
        return cycle

    def setup(self, cycle=25, anchor=None):
        cycle = self.load_set(cycle, anchor=anchor)
        cycle = self.load_kernel(cycle, anchor=anchor)
        return self.at(cycle, arith.swap_command(0), anchor)

    def event(self, kind, start_ps, length_ps, lane_exact=False):
        self.events.append(Event(kind, round(start_ps), round(length_ps), lane_exact))
        return len(self.events) - 1

    def edge_ps(self, lane, line):
        edges = lockstep.lane_edges(lane, self.scenario_lane(lane), self.events, line + 1)
        return edges[line] / 1000

    def line_at(self, lane, time_ps):
        edges = lockstep.lane_edges(lane, self.scenario_lane(lane), self.events,
                                    self.lanes[lane].line_at(time_ps) + 400)
        return sum(1 for edge in edges if edge < time_ps * 1000)

    def cycle_of(self, lane, line):
        return math.ceil(self.edge_ps(lane, line) / CORE_PERIOD_PS)

    def scenario_lane(self, n):
        lane = self.lanes[n]
        return lockstep.Lane(lane.period_fs, lane.first_edge_ps, lane.lines)

    def scenario(self, with_windows=True, end_cycle=None):
        length = max(len(lane.lines) for lane in self.lanes) + 8
        lanes = [lockstep.Lane(lane.period_fs, lane.first_edge_ps, lane.lines + [(0, 0)] * (length - len(lane.lines)))
                 for lane in self.lanes]
        commands = list(self.commands)
        if with_windows:
            commands += [window.command for window in self.windows]
        commands.sort(key=lambda c: c.cycle)
        end_cycle = end_cycle or self.end_cycle()
        return Scenario(lanes, commands, list(self.events),
                        self.delay_ps, self.backpressure, end_cycle, self.figures)

    def end_cycle(self):
        last_line = max(len(lane.lines) for lane in self.lanes)
        return math.ceil(max(self.edge_ps(n, last_line) for n in range(4)) / CORE_PERIOD_PS) + 400

    # planning

    def planned(self):
        if self.plan is None:
            self.plan = lockstep.CoreModel(self.scenario(with_windows=False), lockstep.Timing()).run(self.end_cycle())
        return self.plan

    def release(self, epoch, block):
        for release in self.planned().releases:
            if release.epoch == epoch and release.block == block:
                return release
        raise ValueError(f"{self.name}: no release of block {block} in stream {epoch}")

    def uncertain(self):
        membership = []
        for timing in lockstep.VARIANTS:
            model = lockstep.CoreModel(self.scenario(with_windows=False), timing).run(self.end_cycle())
            membership.append({(r.epoch, r.block): frozenset(r.participants) for r in model.releases})
        keys = set().union(*membership)
        return {key for key in keys if len({m.get(key) for m in membership}) > 1}

    def window(self, epoch, first, length, flags=0, expect="ok", cycle=None, lead=70):
        if cycle is None:
            cycle = self.release(epoch, first).cycle - lead
        number = len(self.windows)
        self.windows.append(PlannedWindow(number, epoch, first, length, flags, expect,
                                          Command(cycle, arith.window_command(first, length))))
        return self.windows[-1]

    def windows_over(self, epoch, first, lengths, flags=0):
        for length in lengths:
            self.window(epoch, first, length, flags)
            first += length
        return first

    # evaluation

    def evaluate(self):
        scenario = self.scenario()
        self.outcome = lockstep.evaluate(scenario)
        self.check_intent()
        if self.waiting_host:
            self.check_half_rate()
        return self.outcome

    def check_half_rate(self):
        # a host that waits for res_valid takes a word every second cycle,
        # and no expected window may then be dropped by the result fifo
        if self.backpressure:
            raise ScenarioError(f"{self.name}: a waiting host with a backpressure pattern")
        dropped = lockstep.backpressure_flags(self.outcome.expected, (1, 2, 0))
        if any(dropped):
            raise ScenarioError(f"{self.name}: {sum(dropped)} windows may be dropped at half rate")

    def check_intent(self):
        model = self.outcome.model
        if len(model.windows) != len(self.windows):
            raise ScenarioError(f"{self.name}: {len(model.windows)} window commands accepted, {len(self.windows)} planned")
        headers = {(e.number, e.accepted): e.header for e in self.outcome.expected}
        planned_order = sorted(self.windows, key=lambda w: (w.command.cycle, w.number))
        for planned, window in zip(planned_order, model.windows):
            where = f"{self.name}: window for block {planned.first} of stream {planned.epoch}"
            if planned.expect != "ok":
                if window.status != planned.expect:
                    raise ScenarioError(f"{where} ended as {window.status}, planned {planned.expect}")
                continue
            if window.status != "closed":
                raise ScenarioError(f"{where} ended as {window.status}")
            if window.first != planned.first or window.releases[0].epoch != planned.epoch:
                raise ScenarioError(f"{where} opened elsewhere")
            flags = headers[(window.number, window.accepted)] >> 40 & 0xF
            if flags != planned.flags:
                raise ScenarioError(f"{where} has lane flags {flags:04b}, planned {planned.flags:04b}")


class PlannedWindow:
    def __init__(self, number, epoch, first, length, flags, expect, command):
        self.number = number
        self.epoch = epoch
        self.first = first
        self.length = length
        self.flags = flags
        self.expect = expect
        self.command = command


def reset_in_read_out(case, lane, take_ps):
    # A 16 ns reset from just after the take that ends just before a lane
    # clock edge. The core side sees it end a few cycles before the 32-cycle
    # read-out of the block does, and only if the edges fall right.
    seen_ps = case.edge_ps(lane, case.line_at(lane, take_ps + 23_500))
    start_ps = seen_ps - case.lanes[lane].period_fs / 1000 - 500 - 16_000
    if not take_ps - 1000 <= start_ps <= take_ps + 1500:
        raise ScenarioError(f"{case.name}: no edge of lane {lane} lets a 16 ns reset end inside the read-out")
    return case.event(lockstep.LANE_RESET + lane, start_ps, 16_000)


# case files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def end_time_ns(case):
    expected = case.outcome.expected
    last = max(e.last_release for e in expected) + lockstep.LAST_WORD_LATE_CYCLES + 400
    if case.backpressure:
        low, period, _ = case.backpressure
        last += 2 * period + low
    if case.waiting_host:
        last += lockstep.WINDOW_WORDS
    return math.ceil(last * CORE_PERIOD_PS / 1000)


def fifo_note(case):
    expected = case.outcome.expected
    outcomes = [lockstep.fifo_outcome(expected, case.backpressure, latency, slack)
                for latency in range(lockstep.HEADER_EARLY_CYCLES, lockstep.HEADER_LATE_CYCLES + 1, 5)
                for slack in (-4, 0, 4)]
    dropped = sum(1 for i in range(len(expected)) if not any(o[i] for o in outcomes))
    kept = sum(1 for i in range(len(expected)) if all(o[i] for o in outcomes))
    return (f"Under every latency {dropped} windows are dropped and {kept} are kept, and "
            f"the other {len(expected) - dropped - kept} may go either way.")


def write_case(case, folder):
    scenario = case.scenario()
    outcome = case.outcome
    expected = outcome.expected
    os.makedirs(folder, exist_ok=True)
    lines = len(scenario.lanes[0].lines)
    end_ns = end_time_ns(case)
    if end_ns > MAX_SIMULATED_NS:
        raise ScenarioError(f"{case.name}: {end_ns} ns of simulated time")
    if len(scenario.events) > MAX_EVENTS:
        raise ScenarioError(f"{case.name}: {len(scenario.events)} events")

    config = [0] * 64
    config[0] = CORE_PERIOD_PS
    for n, lane in enumerate(scenario.lanes):
        config[1 + n] = lane.period_fs
        config[5 + n] = lane.first_edge_ps
    config[9] = lines
    config[10] = len(scenario.commands)
    config[11] = len(expected)
    if case.backpressure:
        config[12] = 1
        config[13:16] = case.backpressure
    config[16] = len(scenario.events)
    for e, event in enumerate(scenario.events):
        config[17 + 3 * e:20 + 3 * e] = [event.kind, event.start_ps, event.length_ps]
    config[41] = end_ns
    config[42] = (1 if case.figures else 0) | (2 if case.backpressure or case.waiting_host else 0)
    config[42] |= 4 if case.waiting_host else 0
    config[43] = case.delay_ps

    files = {"cfg.hex": hex_lines(config, 8)}
    for n, lane in enumerate(scenario.lanes):
        files[f"lane{n}.hex"] = hex_lines((valid << 64 | data for valid, data in lane.lines), 17)
    files["cmd.hex"] = hex_lines((c.cycle << 64 | c.word for c in scenario.commands), 24)
    windows = []
    results = []
    for window, may_drop in zip(expected, outcome.may_drop):
        flags = window.flags | (1 if may_drop else 0)
        line0, line1, line2, line3 = window.lines
        windows.append(line3 << 128 | line2 << 96 | line1 << 64 | line0 << 32 | flags)
        results.append(window.header_mask << 64 | window.header)
        results.extend(((1 << 64) - 1) << 64 | word for word in window.words)
    files["win.hex"] = hex_lines(windows, 40)
    files["exp.hex"] = hex_lines(results, 32)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    return {"lines": lines, "commands": len(scenario.commands), "windows": len(expected),
            "may_drop": sum(outcome.may_drop), "end_ns": end_ns,
            "blocks": len(outcome.model.releases)}


def write_readme(cases, folder):
    text = ["Test cases", "==========", "",
            "The case folders listed below, and this file, are written by",
            "``scripts/gen_cases.py`` from fixed seeds and must not be edited by hand. Run",
            "``python3 scripts/gen_cases.py`` to write them again, and the output is the same on",
            "every run. The file formats are those of the testbench, and the expected results",
            "come from the reference model in ``model/``.", "",
            "Every expected word is checked in full, so every mask is all ones. In",
            "``win.hex`` the line of a lane that did not take part in the window's last block",
            "is 0. A stopped lane clock is taken to keep its phase, so that the edges which",
            "would have fallen inside the stop are missing and the later ones are unchanged.",
            "The core reset is taken to clear the stream detection on the lane side as well.",
            "Every case restarts the lanes well after a core reset, so the results hold",
            "either way.", "",
            "The model cannot reproduce the exact core cycle of a release, so every case is",
            "evaluated under nine timing variants: the nominal one, synchronizer and control",
            "latency at both ends, every command 20 core cycles earlier and later, the",
            "deskew limits 40 core cycles lower and higher (the overflow mark 5 words), and",
            "every event 40 core cycles earlier and later. The generator fails when any",
            "expected word differs between variants, so windows are placed away from the",
            "blocks whose lane membership depends on such timing.", "",
            "A case can set bit 2 of word 42 of ``cfg.hex`` to play a host that waits for",
            "res_valid. Its res_ready is low until res_valid is seen high, then high for",
            "exactly one cycle, in which the word is taken, and low again. Such a host takes",
            "a word every second cycle, so the case also sets bit 1 (backpressure, no",
            "latency figure), and the generator fails if any window could then be dropped",
            "by the result FIFO.", "",
            "Cases", "-----", ""]
    for case in cases:
        text += [f"``{case.name}``", "~" * (len(case.name) + 4), ""]
        text += wrap(case.description) + [""]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(text).rstrip() + "\n")


def wrap(paragraph, width=79):
    lines = []
    line = ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


# cases

def workload():
    case = Case("workload", 101, [FAST_FS] * 4, [1200, 4300, 7900, 10400], 1500)
    case.figures = True
    coefficients = top_range(case.rng, stimulus.random_coefficients(case.rng), TOP_RANGE_BINS)
    cycle = case.load_set(25, coefficients)
    cycle = case.load_kernel(cycle)
    case.at(cycle, arith.swap_command(0))
    case.stream(ALL, FIRST_LINE, 74)
    lengths = [5, 1, 3, 8, 2, 42, 4, 1, 2, 1]
    end = case.windows_over(0, 0, lengths)
    case.description = (
        f"All four lanes run at +100 ppm with first clock edges within 10 ns of each other. The host "
        f"loads a coefficient set and the whole kernel and swaps the set in for block 0. In bins "
        f"{', '.join(str(k) for k in TOP_RANGE_BINS[:-1])} and {TOP_RANGE_BINS[-1]} both parts of every "
        f"term of every lane lie between 1.5 and 2.0 in magnitude (24,576 to 32,767 or -24,577 to -32,768), "
        f"the top of the 16-bit range. One stream of 74 blocks carries {len(lengths)} back-to-back "
        f"windows over blocks 0 to {end - 1}, with lengths from 1 to 42 blocks, so the kernel is read over its whole depth. There is no backpressure, and "
        f"every window counts for the throughput and latency figures.")
    return case


def skew():
    periods = [ppm_period(100), ppm_period(-100), ppm_period(50), ppm_period(-100)]
    case = Case("skew", 102, periods, [81000, 1000, 41000, 21000], 4000)
    case.setup()
    end = case.stream(ALL, FIRST_LINE, 30)
    second = end + GAP_LINES
    case.stream(ALL, second, 25)
    reset_line = second + 200
    reset_ps = case.edge_ps(1, reset_line) + 3100
    anchor = case.event(lockstep.CORE_RESET, reset_ps, 40_000)
    reload = math.ceil((reset_ps + 40_000) / CORE_PERIOD_PS) + 12
    case.setup(reload, anchor)
    third = second + words_for(25) + GAP_LINES + 2
    case.stream(ALL, third, 22)
    case.plan = None
    for first, length in ((0, 3), (5, 2), (10, 6), (20, 4)):
        case.window(0, first, length)
    case.window(0, 27, 6, expect="aborted")
    for first, length in ((0, 2), (3, 5), (9, 2)):
        case.window(1, first, length)
    for first, length in ((0, 1), (1, 7), (12, 5)):
        case.window(2, first, length)
    case.description = (
        "The lanes run at +100, -100, +50 and -100 ppm, and their first clock edges are spread over 80 ns, "
        "the latest on the fastest lane so that the drift narrows the skew. A first stream of 30 blocks is "
        "followed by a restart of all lanes (24 lane cycles with lane_valid low) into a second stream with "
        "the same skew. A window over blocks 27 to 32 is still open when the first stream ends. It is aborted when the group goes idle and counted in the next header. In the middle of the second stream the core is reset for 40 ns while the lanes keep "
        "sending. The host then loads a new coefficient set and kernel, and the lanes restart into a third "
        "stream. Windows in each stream are checked bit for bit. Windows of the second stream end well "
        "before the reset, so none of their results are in flight when it is asserted.")
    return case


def lane_reset():
    periods = [ppm_period(40), ppm_period(-60), ppm_period(100), ppm_period(-20)]
    case = Case("lane_reset", 103, periods, [3000, 21000, 9000, 35000], 2500)
    case.setup()
    end = case.stream(ALL, FIRST_LINE, 36)
    second = end + GAP_LINES
    end = case.stream(ALL, second, 36)
    third = end + GAP_LINES
    end = case.stream(ALL, third, 11)
    fourth = end + GAP_LINES
    case.stream(ALL, fourth, 8)
    resets = [(0, FIRST_LINE + 16 + 12 * 9 + 5, 25_000), (2, FIRST_LINE + 16 + 12 * 20 + 5, 30_000),
              (1, second + 16 + 12 * 9 + 5, 20_000), (3, second + 16 + 12 * 20 + 5, 45_000)]
    for lane, line, length in resets:
        case.event(lockstep.LANE_RESET + lane, case.edge_ps(lane, line) + 2900, length)

    # released 3 ns before the edge that starts lane 0's last 15 idle cycles,
    # one short of a stream gap
    release_ps = case.edge_ps(0, third - lockstep.STREAM_GAP_CYCLES + 1) - 3000
    case.event(lockstep.LANE_RESET, release_ps - 16_000, 16_000, lane_exact=True)
    # and again before the fourth stream, released 3 ns before the edge that
    # starts lane 0's last 16 idle cycles, exactly a stream gap
    release_ps = case.edge_ps(0, fourth - lockstep.STREAM_GAP_CYCLES) - 3000
    case.event(lockstep.LANE_RESET, release_ps - 16_000, 16_000, lane_exact=True)
    for first, length, flags in ((0, 4, 0), (4, 3, 0), (12, 5, 1), (17, 2, 1), (23, 6, 5), (30, 3, 5)):
        case.window(0, first, length, flags)
    for first, length, flags in ((0, 6, 0), (12, 4, 2), (17, 2, 2), (23, 8, 10)):
        case.window(1, first, length, flags)
    for first, length in ((0, 3), (3, 5)):
        case.window(2, first, length, 1)
    for first, length in ((0, 2), (2, 5)):
        case.window(3, first, length)
    case.description = (
        "Each lane is reset once on its own while traffic runs: lane 0 (25 ns) near block 9 and lane 2 "
        "(30 ns) near block 20 of the first stream, lane 1 (20 ns) near block 9 and lane 3 (45 ns) near "
        "block 20 of the second. The reset lane's stream goes on with lane_valid high from the first lane "
        "cycle after the reset, so its lane side ignores the words until the next gap. The other lanes run "
        "on, and their windows are bit-exact with the reset lane's operands zero and its header flag set. "
        "All lanes rejoin at the following full restart. No window covers the two blocks next to a reset, "
        "whose membership depends on the reset's timing against the release. In the gap before the third "
        "stream lane 0 is reset again for 16 ns, released 3 ns before the lane clock edge that begins the "
        "15th lane cycle before its first word. Counted from that edge, lane_valid is low for only 15 lane "
        "cycles, so the third stream does not start on lane 0, and its windows have lane 0's flag set. In "
        "the gap before a fourth stream lane 0 is reset once more for 16 ns, released 3 ns before the edge "
        "that begins the 16th lane cycle before its first word, so lane_valid is low for exactly the 16 "
        "lane cycles of a stream gap and the fourth stream starts on all four lanes, with windows from "
        "block 0 that have no flag set. The event variants leave these two resets in place against the "
        "lane clock and move only their effect on the core side.")
    return case


def core_reset():
    periods = [ppm_period(-30), ppm_period(70), ppm_period(10), ppm_period(-90)]
    case = Case("core_reset", 104, periods, [5000, 15000, 25000, 30000], 900)
    case.setup()
    end = case.stream(ALL, FIRST_LINE, 30)
    reset_ps = case.edge_ps(0, FIRST_LINE + 16 + 12 * 18 + 6) + 2000
    anchor = case.event(lockstep.CORE_RESET, reset_ps, 16_000)
    # offered while the reset is asserted, so it is waiting when cmd_ready rises
    first_command = math.ceil(reset_ps / CORE_PERIOD_PS) + 6
    case.setup(first_command, anchor)
    case.stream(ALL, end + GAP_LINES, 28)
    for first, length in ((0, 5), (5, 1), (8, 6)):
        case.window(0, first, length)
    for first, length in ((0, 2), (2, 10), (14, 3), (20, 5)):
        case.window(1, first, length)
    case.description = (
        "A 16 ns core reset hits the first stream near block 18 while the lanes keep sending. The first "
        "command of the reload (a coefficient write) is offered while the reset is still asserted, so it "
        "waits on cmd_valid for the first cycle in which cmd_ready is high, and a lost word would shift "
        "every later command. The host reloads the coefficients and the kernel, swaps for block 0, and "
        "the lanes restart into a second stream whose windows are bit-exact. Window numbers start again "
        "from 0 after the reset.")
    return case


def reset_min():
    base = 1000
    # lane edges are spaced so that one assertion meets each lane at its own offset
    offsets = [base + (5846 - (3 + n) * 941) % 8000 for n in range(4)]
    case = Case("reset_min", 105, [NOMINAL_FS] * 4, offsets, 1500)
    case.setup()
    end = case.stream(ALL, FIRST_LINE, 40)
    for lane, block in ((0, 8), (1, 16), (2, 24)):
        line = FIRST_LINE + 16 + 12 * block + 4
        case.event(lockstep.LANE_RESET + lane, case.edge_ps(lane, line) + lane * CORE_PERIOD_PS + 200, 16_000)
    together = case.edge_ps(3, FIRST_LINE + 16 + 12 * 32 + 4) + 6 * CORE_PERIOD_PS + 200
    anchor = case.event(lockstep.CORE_RESET, together, 16_000)
    for lane in range(4):
        case.event(lockstep.LANE_RESET + lane, together, 16_000)
    case.setup(math.ceil((together + 16_000) / CORE_PERIOD_PS) + 12, anchor)
    case.stream(ALL, end + GAP_LINES, 20)
    for first, length, flags in ((0, 5, 0), (11, 3, 1), (19, 3, 3), (27, 3, 7)):
        case.window(0, first, length, flags)
    for first, length in ((0, 3), (3, 6), (10, 4), (15, 2)):
        case.window(1, first, length)
    case.description = (
        "Every reset is 16 ns long, the minimum. Lanes 0, 1 and 2 are reset on their own near blocks 8, "
        "16 and 24 of a running stream, asserted 0.2, 1.1 and 2.1 ns after a rising edge of their own lane "
        "clock. Near block 32, while only lane 3 still runs, the core reset and all four lane resets are "
        "asserted together, and the lane clocks are phased so that this assertion falls 3 to 6 core cycles "
        "after each lane's edge. The host reloads and all lanes restart, and the windows of the new stream "
        "are bit-exact. Windows of the first stream avoid the blocks next to each lane reset. The event "
        "table holds eight events, so lane 3 is reset at minimum length only together with the others.")
    return case


def stop_clock():
    periods = [ppm_period(100), ppm_period(-100), ppm_period(0), ppm_period(50)]
    case = Case("stop_clock", 106, periods, [2000, 30000, 12000, 50000], 3200)
    case.setup()
    stop_ps = case.edge_ps(2, FIRST_LINE + 16 + 12 * 15 + 3) + 2000
    case.event(lockstep.CLOCK_STOP + 2, stop_ps, 500_000)
    end = case.stream((0, 1, 3), FIRST_LINE, 40)
    restart_ps = case.edge_ps(0, end + GAP_LINES)
    lane2_restart = case.line_at(2, restart_ps - 10_000)
    case.stream((2,), FIRST_LINE, 40, count=lane2_restart - GAP_LINES - FIRST_LINE)
    second = end + GAP_LINES
    end = case.stream((0, 1, 3), second, 16)
    lane2_end = case.stream((2,), lane2_restart, 16)
    for first, length, flags in ((0, 4, 0), (5, 5, 0), (20, 6, 4), (28, 5, 4)):
        case.window(0, first, length, flags)
    for first, length in ((0, 3), (3, 5), (9, 4)):
        case.window(1, first, length)

    # lane 2 stops again inside the gap after the second stream, so it is the
    # only running lane while the others wait in start for the third
    case.event(lockstep.CLOCK_STOP + 2, case.edge_ps(2, lane2_end + 10) + 2000, 1_200_000)
    case.plan = None
    case.stream((0, 1, 3), end + GAP_LINES, 10)
    case.window(1, 13, 5, expect="aborted")
    last = case.release(1, 15).cycle
    case.window(2, 0, 2, 4, cycle=last + 150)

    # kernel writes centred between the idle point and block 0
    quiet = last + lockstep.QUIET_CYCLES
    start = (quiet + case.release(2, 0).cycle) // 2 - 6
    case.load_kernel(start, stimulus.random_kernel(case.rng), addresses=range(6))
    case.window(2, 3, 4, 4)
    case.description = (
        "Lane 2's clock is held low for 500 ns near block 15 of the first stream while its stream is in "
        "progress. The other lanes wait for the deskew limit, drop lane 2 and go on, bit-exact with lane "
        "2's operands zero and its flag set. When the clock returns, lane 2 goes on with the words of its "
        "old stream, which the core side discards, and it rejoins at the next full restart. Its lines are "
        "shortened by the edges lost during the stop so that its new stream starts with the others. The "
        "blocks around the stop are not covered by windows. When the second stream ends, lane 2's clock "
        "stops again for 1.2 us inside the gap, so lane 2 stays the only running lane while the others "
        "wait in start with their third stream. No running lane offers a block for 256 cycles, so the "
        "group goes idle, the window over blocks 13 to 17 that is still open is aborted and counted in "
        "the next header, and block 0 of the third stream is released to lanes 0, 1 and 3 when the "
        "128-cycle limit runs out. Kernel words 0 to 5 are written again between the idle point and that "
        "release. No window is open then, so the writes do not wait, and the window from block 0 of the "
        "third stream uses the new words.")
    return case


def enable():
    periods = [ppm_period(0), ppm_period(60), ppm_period(-40), ppm_period(90)]
    case = Case("enable", 107, periods, [4000, 16000, 28000, 8000], 700)
    case.setup()
    line = FIRST_LINE
    starts = []
    for _ in range(4):
        starts.append(line)
        line = case.stream(ALL, line, 14) + GAP_LINES
    for epoch, mask in ((0, 0b1101), (1, 0b0111), (2, 0b1111)):
        case.at(case.cycle_of(0, starts[epoch] + 16 + 12 * 7 + 6), arith.enable_command(mask))
    plan = {0: [(0, 3, 0), (4, 6, 0)], 1: [(0, 4, 2), (6, 5, 2)], 2: [(0, 3, 8), (5, 6, 8)], 3: [(0, 4, 0), (5, 6, 0)]}
    for epoch, windows in plan.items():
        for first, length, flags in windows:
            case.window(epoch, first, length, flags)
            if (epoch, first) == (2, 0):
                cycle = case.release(2, 2).cycle + 30
                case.window(2, 3, 0, expect="length", cycle=cycle)
                case.window(2, 3, 43, expect="length", cycle=cycle)
            if (epoch, first) == (2, 5):
                cycle = case.release(2, 12).cycle + 100
                for _ in range(270):
                    case.window(3, 1, 0, expect="length", cycle=cycle)

    # lanes off while five windows are offered after the idle point, the last
    # of them to a full queue
    cycle = case.release(3, 13).cycle + lockstep.QUIET_CYCLES + 40
    cycle = case.at(cycle, arith.enable_command(0))
    for first in range(2, 7):
        case.window(4, first, 1, expect="full" if first == 6 else "ok", cycle=cycle)
        cycle += 1
    case.at(cycle, arith.enable_command(0b1111))
    case.stream(ALL, case.line_at(0, cycle * CORE_PERIOD_PS) + 40, 21)
    case.plan = None

    # a window in reach ahead of three that never open
    fresh = stimulus.random_kernel(case.rng)
    cycle = case.release(4, 8).cycle + 40
    case.window(4, 12, 1, cycle=cycle)
    for first in (500, 501, 502):
        cycle += 1
        case.window(4, first, 1, expect="queued", cycle=cycle)
    case.window(4, 13, 1, expect="full", cycle=cycle + 1)
    case.at(cycle + 2, arith.kernel_command(2, fresh[2]))

    # four windows that never open, and commands behind them
    cycle = case.release(4, 14).cycle + 40
    case.window(4, 503, 1, expect="queued", cycle=cycle)
    case.window(4, 16, 1, expect="full", cycle=cycle + 1)
    cycle = case.at(cycle + 2, arith.kernel_command(3, fresh[3]))
    case.at(cycle, arith.enable_command(0b0111))
    case.description = (
        "Four streams of 14 blocks. In the middle of the first the host disables lane 1, which still "
        "finishes that stream, so the second stream runs on lanes 0, 2 and 3 with lane 1 flagged, and block 0 "
        "is released as soon as the three enabled lanes offer it. In the middle of the second stream lane 1 "
        "is enabled again and lane 3, an edge lane, is disabled, so the third stream runs on lanes 0 to 2. "
        "All lanes are enabled in the third stream and take part in the fourth. Every enable change is made "
        "well away from a stream start. Window commands of length 0 and 43 are sent in the third stream. "
        "Each takes a window number and is counted as dropped in the next header. Before the fourth stream "
        "270 more of them saturate the next header's dropped count at 255. After the fourth stream the host "
        "disables every lane, sends window commands of length 1 for blocks 2 to 6 back to back and enables "
        "every lane again, so the fifth window command finds four windows queued, is dropped at once and "
        "is counted in the header of the window on block 2, and the enable behind it is taken and starts a "
        "fifth stream of 21 blocks. In that stream the queue is filled again by a window on block 12 with "
        "three on blocks 500 to 502, which the stream never reaches, and later by one on block 503, and each "
        "time a window command that meets the full queue is dropped while the kernel write and the lane "
        "enable behind it are taken at once, so the window on block 12 uses the new kernel word 2 and its "
        "header counts one dropped window.")
    return case


def swap():
    periods = [ppm_period(20), ppm_period(-20), ppm_period(80), ppm_period(-80)]
    case = Case("swap", 108, periods, [1000, 6000, 11000, 16000], 2000)
    case.at(25, arith.enable_command(0))
    case.stream(ALL, 40, 2, count=40)
    cycle = case.load_set(30)
    cycle = case.load_kernel(cycle)
    cycle = case.at(cycle, arith.swap_command(0))
    spare = stimulus.random_coefficients(case.rng)
    cycle = case.at(cycle, arith.coefficient_command(7, arith.coefficient_words(spare)[7]))
    case.at(cycle, arith.enable_command(0b1111))
    end = case.stream(ALL, 125, 60)

    def after(block, cycles=30):
        return case.release(0, block).cycle + cycles

    case.load_set(after(3))
    cycle = case.at(after(9), arith.swap_command(14))
    for address in (0, 1):
        cycle = case.at(cycle, arith.coefficient_command(address, arith.coefficient_words(spare)[address]))
    case.load_set(after(15))
    case.at(after(20), arith.swap_command(5))
    case.at(after(22), arith.swap_command(27))
    fresh = stimulus.random_kernel(case.rng)
    case.load_kernel(after(33), fresh, addresses=range(6))
    for first, length in ((0, 3), (4, 4), (8, 4), (12, 4), (17, 3), (24, 5), (32, 4), (38, 4), (44, 8)):
        case.window(0, first, length)

    # The last word of a discarded write comes just after the release of
    # block 54, while the pass of block 53 still reads the old set. The window
    # command behind it is as late as the command variants allow, so it
    # misses block 55 if that word waits for the pass.
    case.at(after(52), arith.swap_command(54))
    split = arith.coefficient_command(9, arith.coefficient_words(spare)[9])
    case.at(case.release(0, 54).cycle - 25, split[:4])
    cycle = case.at(case.release(0, 54).cycle + 12, split[4])
    latest = case.release(0, 55).cycle - max(abs(t.command_shift) for t in lockstep.VARIANTS) - 1
    cycle = case.filler(cycle, latest - cycle)
    case.window(0, 55, 3, cycle=cycle)

    # one-block windows in a second stream, some of them late when they reach
    # the front of the queue
    case.stream(ALL, end + GAP_LINES, 33)
    case.plan = None

    def late(block, firsts, expect):
        cycle = case.release(1, block).cycle + 26
        for first, planned in zip(firsts, expect):
            case.window(1, first, 1, expect=planned, cycle=cycle)
            cycle += 1

    late(10, (10, 11, 12, 13), ("late", "ok", "ok", "ok"))
    late(11, (14, 15), ("ok", "ok"))
    late(13, (20, 25), ("ok", "ok"))

    # three and then four late windows at the front at one release
    late(26, (21, 22, 23, 27), ("late", "late", "late", "ok"))
    late(28, (25, 26, 27, 28), ("late",) * 4)
    late(29, (31,), ("ok",))
    case.description = (
        "Start-up order: the lanes are disabled and send a first stream that is ignored, the host loads a "
        "set and the kernel, sends a swap for block 0 and then one write of the next set, which is "
        "discarded because the swap is pending (header bit 46 of the first window) without stalling the "
        "command stream. The lanes are then enabled and restart, and block 0 uses the new set (bit 44). In "
        "the running stream a second set is loaded and a swap for block 14 is sent, followed at once by two "
        "shadow writes that are discarded and reported in the next header. The window over blocks 12 to 15 "
        "uses both sets (bit 45). After the swap a third set is loaded correctly, a swap naming block 5, "
        "already passed, stays pending until a swap for block 27 replaces it, and the window over blocks "
        "24 to 28 again mixes sets. Six kernel words are written while the window over blocks 32 to 35 is "
        "open. They wait for it to close, so that window uses the old kernel and the window from block 38 "
        "the new one. Near the end a swap for block 54 is pending when a coefficient write arrives, so the "
        "write is discarded. Its last payload word follows just after the release of block 54, while the "
        "matrix pass of block 53 still reads the set that has just become the shadow. A discarded write "
        "does not wait for that pass, so a window command for block 55, sent behind it after words of "
        "unknown operations that are consumed and ignored, arrives in time. The lanes then restart into a "
        "second stream of 33 blocks with windows of one block, each sent 26 cycles after a release, and at "
        "the releases of blocks 11, 27 and 29 one, three and four windows that are late at the front of the "
        "queue are dropped together, while the window behind the first two groups opens at the same "
        "release. The windows on blocks 11 to 15, 20, 25, 27 and 31 all come out, and the headers of those "
        "on blocks 11, 27 and 31 count one, three and four dropped windows.")
    return case


def block0_skew():
    periods = [ppm_period(-100), ppm_period(0), ppm_period(30), ppm_period(100)]
    case = Case("block0_skew", 109, periods, [1000 + 79780, 1000 + 25000, 1000 + 52000, 1000], 400)
    case.setup()
    end = case.stream(ALL, FIRST_LINE, 25)
    case.stream(ALL, end + GAP_LINES, 25)
    for first, length in ((0, 1), (1, 4), (8, 6), (16, 5)):
        case.window(0, first, length)
    for first, length in ((0, 2), (2, 3), (10, 8)):
        case.window(1, first, length)
    case.waiting_host = True
    case.description = (
        "Lane 3, the early lane, runs at +100 ppm and lane 0, the late lane, at -100 ppm and starts 80 ns "
        "later, so the last word of block 0 reaches the pins of the two lanes 80.0 ns apart, and lanes 1 and 2 "
        "lie in between. Block 0 must be released to all four lanes within the 128-cycle limit. A second "
        "stream starts with the same skew, grown by the drift to about 80.5 ns. Windows start at block 0 of "
        "both streams. The host waits for res_valid before it raises res_ready, so it takes at most one "
        "word every second cycle.")
    return case


def backpressure():
    periods = [ppm_period(10), ppm_period(-30), ppm_period(60), ppm_period(-80)]
    case = Case("backpressure", 110, periods, [3000, 9000, 14000, 6000], 3600)
    ready = case.setup()
    case.stream(ALL, FIRST_LINE, 62)
    lengths = [1, 1, 1, 2, 1, 1, 3, 1, 1, 1, 4, 1, 2, 1, 1, 1, 1, 6, 1, 1, 2, 1, 1, 1, 1, 3, 1, 1, 1, 1]
    lead = 3

    def paced(first, length):
        cycle = ready + 10 if first < lead else case.release(0, first - lead).cycle + 40
        case.window(0, first, length, cycle=cycle)

    first = 0
    for index, length in enumerate(lengths):
        paced(first, length)
        first += length + (1 if index % 7 == 6 else 0)
    # the last window comes when the fifo has long drained, so its header
    # always arrives and counts every window dropped before it
    paced(first + 7, 2)
    case.backpressure = (200, 400, case.release(0, 0).cycle + 60)
    case.description = (
        f"One stream of 62 blocks carries {len(lengths)} short windows, mostly back to back, and a last "
        f"window of 2 blocks that starts 7 blocks after them. Each window command is sent after the release "
        f"of the block {lead} blocks before the window's first block, or after the setup for a window that "
        f"starts in the first {lead} blocks, so the queue never holds more than {lead} windows and none is "
        f"dropped for want of room. res_ready is "
        f"low for 200 of every 400 core cycles. Windows meet the low phase at every point, so the stall "
        f"that a window sees ranges from a few cycles to the full 200, and a window whose first result "
        f"finds the result FIFO still holding its predecessor is dropped whole. A window is marked as "
        f"droppable unless the FIFO has room for it under every result latency from "
        f"{lockstep.HEADER_EARLY_CYCLES} to {lockstep.HEADER_LATE_CYCLES} cycles after its last release. "
        f"The last window finds the FIFO empty under every latency, so it always arrives, and its header "
        f"counts any window dropped since the header before it.")
    return case


def silent_lane():
    periods = [ppm_period(100), ppm_period(-100), ppm_period(50), ppm_period(0)]
    case = Case("silent_lane", 111, periods, [2000, 40000, 20000, 60000], 1200)

    # bin 0 of the middle lanes adds all four terms in phase at the top of the
    # coefficient range, so a full-scale constant input saturates it
    coefficients = stimulus.random_coefficients(case.rng)
    coefficients[1][0] = [(32767, -32768)] * 4
    coefficients[2][0] = [(32767, 32767)] * 4
    cycle = case.load_set(25, coefficients)
    cycle = case.load_kernel(cycle)
    case.at(cycle, arith.swap_command(0))

    end = case.stream((0, 1, 2), FIRST_LINE, 25)
    second = end + GAP_LINES
    third = case.stream(ALL, second, 25) + GAP_LINES
    for level, first, last in ((32767, 5, 9), (-32768, 12, 15)):
        constant = arith.samples_word((level, level), (level, level))
        for n in ALL:
            lines = case.lanes[n].lines
            lines[second + 12 * first:second + 12 * last + 16] = [(1, constant)] * (12 * (last - first) + 16)
    for first, length in ((0, 2), (2, 6), (12, 8)):
        case.window(0, first, length, 8)
    for first, length in ((0, 3), (3, 9), (14, 6)):
        case.window(1, first, length)

    # lane 3 ends its third stream after block 8, so deskew rule 2 holds
    # block 9 while a kernel write waits behind the windows on blocks 8 and 9
    case.stream((0, 1, 2), third, 22)
    case.stream((3,), third, 9)
    case.plan = None
    cycle = case.release(2, 8).cycle - 70
    case.window(2, 8, 1, cycle=cycle)
    case.window(2, 9, 1, 8, cycle=cycle + 1)
    fresh = stimulus.random_kernel(case.rng)
    case.at(case.release(2, 8).cycle + 60, arith.kernel_command(2, fresh[2]))
    case.window(2, 15, 2, 8)
    case.description = (
        "All lanes are enabled, but lane 3 sends nothing in the first stream. Lanes 0 to 2 offer block 0 "
        "and are released without lane 3 after 128 cycles, holding about 32 words each. Later blocks follow "
        "at the release spacing until they catch up, and no lane reaches the overflow mark. Every window of "
        "the first stream has lane 3's flag set. Lane 3 then starts with the others at a full restart and "
        "takes part in every window of the second stream. Every lane carries a full-scale constant "
        "(32,767 in both parts of every sample) in blocks 5 to 9 of the second stream and -32,768 in blocks "
        "12 to 15. In bin 0 all four terms of lane 1 are (32767, -32768) and those of lane 2 are (32767, "
        "32767), so the four products add in phase and the matrix saturates the I part of lane 1's bin and "
        "the Q part of lane 2's to the 24-bit limits, positive in blocks 6 to 9 and negative in blocks 13 "
        "to 15. The edge lanes have three terms and stay below the limit. In a third stream lane 3's "
        "stream ends after block 8, so deskew rule 2 releases block 9 to lanes 0 to 2 about 230 cycles "
        "after block 8, and that release closes a window on block 8 and opens one on block 9, both queued "
        "beforehand. Kernel word 2, written 60 cycles after the release of block 8, waits until the window "
        "on block 9 has closed and the matrix pass of block 9 has ended, so both windows use the old word "
        "and a window over blocks 15 and 16 uses the new one, and lane 3's flag is set from block 9 on.")
    return case


def rejoin():
    periods = [ppm_period(-50), ppm_period(100), ppm_period(-100), ppm_period(30)]
    case = Case("rejoin", 112, periods, [10000, 1000, 30000, 18000], 2800)
    case.setup()
    end = case.stream((0, 2, 3), FIRST_LINE, 40)
    cut = words_for(11) + 5
    case.stream((1,), FIRST_LINE, 11, count=cut)
    case.stream((1,), FIRST_LINE + cut + 40, 1, count=end - (FIRST_LINE + cut + 40))
    second = end + GAP_LINES
    third = case.stream(ALL, second, 20) + GAP_LINES

    # Lanes 1 and 3 pause before every block after block 0, for fewer lane
    # cycles than a stream gap, so each release waits for them but never long
    # enough to drop them, while lanes 0 and 2 run ahead.
    blocks = 16
    paced = third + words_for(blocks) + PACE_PAUSE_LINES * (blocks - 1)
    case.stream((1, 3), third, blocks)
    for n in (1, 3):
        words = case.lanes[n].lines[third:]
        lines = words[:16]
        for block in range(1, blocks):
            lines += [(0, 0)] * PACE_PAUSE_LINES + words[16 + 12 * (block - 1):16 + 12 * block]
        case.lanes[n].lines[third:] = lines
    case.stream((2,), third, blocks, count=paced - third)
    restart = case.stream((0,), third, 8) + lockstep.STREAM_GAP_CYCLES
    case.stream((0,), restart, 1, count=paced - restart)
    case.stream(ALL, paced + GAP_LINES, 6)

    # lane 0 restarts alone after the shortest gap, so it leaves at the end of
    # its stream and block 14 need not wait for the deskew limit
    gap = second + words_for(14)
    case.lanes[0].lines[gap:gap + lockstep.STREAM_GAP_CYCLES] = [(0, 0)] * lockstep.STREAM_GAP_CYCLES
    for first, length, flags in ((0, 4, 0), (4, 4, 0), (14, 6, 2), (22, 10, 2)):
        case.window(0, first, length, flags)
        if first == 4:
            case.window(0, 6, 2, expect="late", cycle=case.release(0, 6).cycle + 30)
        if first == 22:
            case.window(0, 26, 3, expect="overlap", cycle=case.release(0, 23).cycle + 30)
    for first, length in ((0, 5), (5, 8)):
        case.window(1, first, length)
    # after block 14 and well before the deskew limit would have released it
    case.window(1, 14, 2, expect="late", cycle=case.release(1, 14).cycle + 90)
    case.window(1, 17, 2, 1)
    # lane 0 is reset while it reads out block 7, the last of its stream
    reset_in_read_out(case, 0, (case.release(2, 7).cycle + TAKE_LATE_CYCLES) * lockstep.CORE_PERIOD_PS)
    case.plan = None
    case.window(2, 0, 5)
    case.window(2, 9, 5, 5)
    case.window(3, 0, 2)
    case.window(3, 2, 3)
    case.description = (
        "Lane 1's lane_valid goes low for 40 lane cycles in block 11 of the first stream, as when a PHY "
        "loses lock, and its stream then starts again alone. The deskew limit drops lane 1, and the others "
        "go on with lane 1 flagged and its operands zero. Lane 1's new stream enters start and waits while "
        "the others run, its buffer reaches the overflow mark and it returns to discard, so it stays out "
        "until the full restart, where it rejoins. Windows avoid the blocks around the gap. A window command "
        "for block 6 arrives after that block's release and one for blocks 26 to 28 falls inside the open "
        "window over blocks 22 to 31. Both are dropped and counted in the next header. In the second "
        "stream lane 0's stream ends after block 13 and restarts alone after the shortest gap of 16 lane "
        "cycles. Lane 0 leaves the lockstep when the new stream start appears among the words of its next "
        "block, so block 14 is released to the other lanes at once rather than at the deskew limit. A "
        "window command for block 14 arrives between those two times and is dropped, and lane 0 is "
        "flagged in the window over blocks 17 and 18. In a third stream lanes 1 and 3 pause for "
        f"{PACE_PAUSE_LINES} lane cycles before every block after block 0, fewer than a stream gap, so "
        "they stay in their stream and every block is released about 145 core cycles after the one "
        "before, inside the deskew limit. Lanes 0 and 2 send without a pause and gain five words a block. "
        "Lane 2's buffer reaches the overflow mark near block 7 while it runs, so lane 2 leaves the "
        "lockstep and discards the rest of its stream. Lane 0's stream ends after block 7, and a new one "
        "starts after the shortest gap, so that its buffer already holds about 20 words of the new stream when "
        "block 7 is released. Lane 0 is reset for 16 ns just after it takes block 7, and the core side "
        "sees the reset end a few cycles before the read-out of the block does. The buffer must still be "
        "emptied after the read-out, and the new stream is ignored up to the next gap. The window over "
        "blocks 0 to 4 has all lanes, and the one over blocks 9 to 13 has lanes 0 and 2 flagged. All lanes "
        "start together into a fourth stream of 6 blocks, whose windows would show lane 0 early and "
        "alone if it had kept the start of the ignored stream.")
    return case


CASES = [workload, skew, lane_reset, core_reset, reset_min, stop_clock, enable, swap, block0_skew,
         backpressure, silent_lane, rejoin]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--uncertain", action="store_true",
                        help="list the blocks whose lane membership depends on timing")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    built = []
    for make in CASES:
        start = time.time()
        case = make()
        if args.names and case.name not in args.names:
            continue
        if args.uncertain:
            blocks = ", ".join(f"{block} of stream {epoch}" for epoch, block in sorted(case.uncertain()))
            print(f"{case.name}: uncertain blocks {blocks or 'none'}")
        case.evaluate()
        if case.backpressure:
            case.description += " " + fifo_note(case)
        summary = write_case(case, os.path.join(args.out, case.name))
        built.append(case)
        print(f"{case.name:13s} {summary['lines']:5d} lines {summary['commands']:5d} commands "
              f"{summary['windows']:3d} windows ({summary['may_drop']} may drop) "
              f"{summary['blocks']:4d} releases {summary['end_ns']:6d} ns {time.time() - start:5.1f} s")
    if not args.names:
        write_readme(built, args.out)


if __name__ == "__main__":
    main()
