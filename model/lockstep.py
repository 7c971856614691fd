import bisect
from dataclasses import dataclass, field

from . import rxc_model as arith

CORE_PERIOD_FS = 941_000
CORE_PERIOD_PS = 941
INITIAL_RESET_PS = 20_000

STREAM_GAP_CYCLES = 16
START_WORDS = 16
RUN_WORDS = 12
OVERFLOW_MARK = 44
BUFFER_DEPTH = 48
LIMIT_FIRST_CYCLES = 128
LIMIT_RUN_CYCLES = 192
QUIET_CYCLES = 256
RELEASE_II_CYCLES = 80
CT_LAST_CYCLES = 72
PASS_START_CYCLES = 80
QUEUE_DEPTH = 4
RESULT_FIFO_DEPTH = 40
WINDOW_WORDS = 33

# bounds on when a window's header is formed and its last word leaves,
# counted from the release of the window's last block
HEADER_EARLY_CYCLES = 90
HEADER_LATE_CYCLES = 175
LAST_WORD_LATE_CYCLES = 200
ATTRIBUTION_MARGIN_CYCLES = 20

# from a release to the end of the block's matrix pass, two cycles a bin
PASS_END_CYCLES = PASS_START_CYCLES + 2 * arith.BINS

CORE_RESET = 1
LANE_RESET = 2
CLOCK_STOP = 6


class ScenarioError(Exception):
    pass


@dataclass
class Lane:
    period_fs: int
    first_edge_ps: int
    lines: list


@dataclass
class Event:
    kind: int
    start_ps: int
    length_ps: int
    # placed against the lane clock on purpose: the event variants move only
    # its effect on the core side, because the testbench places both exactly
    lane_exact: bool = False

    @property
    def lane(self):
        if self.kind >= CLOCK_STOP:
            return self.kind - CLOCK_STOP
        if self.kind >= LANE_RESET:
            return self.kind - LANE_RESET
        return None


@dataclass
class Command:
    cycle: int
    word: int
    anchor: int = None


@dataclass
class Scenario:
    lanes: list
    commands: list
    events: list = field(default_factory=list)
    data_delay_ps: int = 1000
    backpressure: tuple = None
    end_cycle: int = None
    figures: bool = False


@dataclass(frozen=True)
class Timing:
    name: str = "nominal"
    sync: int = 3
    control: int = 3
    command_shift: int = 0
    limit_shift: int = 0
    overflow_shift: int = 0
    event_shift: int = 0


# each variant moves one group of decisions by the margin that the
# testbench cannot resolve; expected results must not depend on any of them
VARIANTS = [
    Timing(),
    Timing("latency_low", sync=2, control=1),
    Timing("latency_high", sync=4, control=4),
    Timing("commands_early", command_shift=-20),
    Timing("commands_late", command_shift=20),
    Timing("limits_low", limit_shift=-40, overflow_shift=-5),
    Timing("limits_high", limit_shift=40, overflow_shift=5),
    Timing("events_early", event_shift=-40),
    Timing("events_late", event_shift=40),
]


def ceil_div(a, b):
    return -(-a // b)


def core_cycle_fs(time_fs):
    return ceil_div(time_fs, CORE_PERIOD_FS)


# lane side

@dataclass
class Word:
    time_fs: int
    data: int
    start: bool
    line: int
    stream: int
    index: int


def shifted_events(events, timing):
    shift_ps = timing.event_shift * CORE_PERIOD_PS
    return [Event(e.kind, e.start_ps + shift_ps, e.length_ps, e.lane_exact) for e in events]


def lane_edges(lane_number, lane, events, count):
    stops = [(e.start_ps * 1000, (e.start_ps + e.length_ps) * 1000)
             for e in events if e.kind >= CLOCK_STOP and e.lane == lane_number]
    edges = []
    m = 0
    while len(edges) < count:
        time = lane.first_edge_ps * 1000 + m * lane.period_fs
        m += 1
        if any(start <= time < stop for start, stop in stops):
            continue
        edges.append(time)
    return edges


def lane_reset_edges(lane_number, edges, events):
    intervals = [(0, INITIAL_RESET_PS * 1000)]
    for e in events:
        if e.kind == CORE_RESET or (LANE_RESET <= e.kind < CLOCK_STOP and e.lane == lane_number):
            intervals.append((e.start_ps * 1000, (e.start_ps + e.length_ps) * 1000))
    # Edge k takes line k - 1 here, one edge ahead of the flops, so the line
    # that the first edge in reset would have written is lost as well. The
    # synchronizer holds the reset for two edges after the release, and the
    # line taken at the second of them is the first to count.
    in_reset = [False] * len(edges)
    for start, stop in intervals:
        first = bisect.bisect_left(edges, start)
        after = bisect.bisect_left(edges, stop)
        for k in range(max(first - 1, 0), min(after + 1, len(edges))):
            in_reset[k] = True
    return in_reset


def lane_side(lane_number, lane, events):
    edges = lane_edges(lane_number, lane, events, len(lane.lines) + 2)
    in_reset = lane_reset_edges(lane_number, edges, events)
    words = []
    low_count = 0
    in_stream = False
    stream = -1
    index = 0
    for k, time in enumerate(edges):
        if in_reset[k]:
            low_count = 0
            in_stream = False
            continue
        line = k - 1
        valid, data = lane.lines[line] if 0 <= line < len(lane.lines) else (0, 0)
        if not valid:
            low_count += 1
            continue
        if low_count >= STREAM_GAP_CYCLES:
            stream += 1
            index = 0
            in_stream = True
            words.append(Word(time, data, True, line, stream, index))
        elif in_stream:
            index += 1
            words.append(Word(time, data, False, line, stream, index))
        low_count = 0
    return words, edges


# core side records

@dataclass
class Release:
    cycle: int
    block: int
    epoch: int
    released: tuple
    participants: set
    set_index: int
    coefficients: tuple
    blocks: dict


@dataclass
class Window:
    number: int
    first: int
    length: int
    accepted: int
    epoch: int = 0
    releases: list = field(default_factory=list)
    kernel: tuple = None
    status: str = "queued"
    status_cycle: int = None


@dataclass
class LaneState:
    words: list
    next_start: list
    visible: list
    times: list
    state: str = "discard"
    read: int = 0
    seen: int = 0
    most: int = 0


class CoreModel:
    def __init__(self, scenario, timing):
        self.scenario = scenario
        self.timing = timing
        self.events = shifted_events(scenario.events, timing)
        lane_events = [original if original.lane_exact else moved
                       for original, moved in zip(scenario.events, self.events)]
        self.lanes = []
        for n, lane in enumerate(scenario.lanes):
            words, _ = lane_side(n, lane, lane_events)
            latency = timing.sync + timing.control
            visible = [core_cycle_fs(w.time_fs) + latency for w in words]
            next_start = [len(words)] * (len(words) + 1)
            for i in range(len(words) - 1, -1, -1):
                next_start[i] = i if words[i].start else next_start[i + 1]
            self.lanes.append(LaneState(words, next_start, visible, [w.time_fs for w in words]))

        self.core_resets = [(ceil_div(e.start_ps, CORE_PERIOD_PS),
                             ceil_div(e.start_ps + e.length_ps, CORE_PERIOD_PS) + 2,
                             (e.start_ps + e.length_ps) * 1000)
                            for e in self.events if e.kind == CORE_RESET]
        self.lane_resets = [(e.lane,
                             ceil_div(e.start_ps, CORE_PERIOD_PS) + timing.sync,
                             ceil_div(e.start_ps + e.length_ps, CORE_PERIOD_PS) + timing.sync,
                             (e.start_ps + e.length_ps) * 1000)
                            for e in self.events if LANE_RESET <= e.kind < CLOCK_STOP]

        self.commands = []
        for command in scenario.commands:
            # a command tied to an event keeps its place against it, because the
            # testbench places both exactly; only the event variants move it
            shift = timing.command_shift if command.anchor is None else timing.event_shift
            self.commands.append((command.cycle + shift, command.word))

        self.releases = []
        self.windows = []
        self.drops = []
        self.discards = []
        self.resets = []
        self.exits = []
        self.epoch = -1
        self.clear_core()

    # state after core reset

    def clear_core(self):
        self.block = None
        self.group = False
        self.first_offer = None
        self.last_release = -10**9
        self.queue = []
        self.open = None
        self.pass_end = -1
        self.window_number = 0
        self.active = 0
        self.pending_swap = None
        self.sets = [[None] * 64, [None] * 64]
        self.kernel = [None] * arith.KERNEL_WORDS
        self.enable = 0xF
        self.payload = []
        self.payload_left = 0
        self.payload_op = None
        self.payload_discard = False
        self.last_accept = -1
        for lane in self.lanes:
            lane.state = "discard"

    def fail(self, cycle, message):
        raise ScenarioError(f"{self.timing.name}, cycle {cycle}: {message}")

    # windows

    def drop(self, window, cycle, reason):
        window.status = reason
        window.status_cycle = cycle
        self.drops.append((cycle, window.number, reason))

    def end_open(self, cycle):
        window = self.open
        if window is None:
            return
        if len(window.releases) == window.length:
            window.status = "closed"
            window.status_cycle = cycle
        else:
            self.drop(window, cycle, "aborted")
        self.open = None

    def window_release(self, release):
        r = release.block
        cycle = release.cycle

        # close or abort the open window
        if self.open is not None and (self.open.first + self.open.length - 1) & 0xFFFF == (r - 1) & 0xFFFF:
            self.open.status = "closed"
            self.open.status_cycle = cycle
            self.open = None
        if r == 0:
            self.end_open(cycle)

        # drop late and overlapping windows at the front
        while self.queue:
            head = self.queue[0]
            if head.first < r:
                reason = "late"
            elif self.open is not None and head.first <= self.open.first + self.open.length - 1:
                reason = "overlap"
            else:
                break
            self.queue.pop(0)
            self.drop(head, cycle, reason)

        # open the first window left
        if self.open is None and self.queue and self.queue[0].first == r:
            window = self.queue.pop(0)
            window.status = "open"
            window.epoch = release.epoch
            window.kernel = tuple(self.kernel)
            self.open = window
        if self.open is not None:
            self.open.releases.append(release)
            self.pass_end = cycle + PASS_END_CYCLES

    def kernel_held(self, cycle):
        return self.open is not None or cycle < self.pass_end

    # commands

    def command_step(self, cycle):
        if not self.commands:
            return
        offered, word = self.commands[0]
        if cycle < max(offered, self.last_accept + 1):
            return
        if self.payload_left:
            if self.payload_op[0] == 0x30 and self.kernel_held(cycle):
                return
            self.payload.append(word)
            self.payload_left -= 1
            if self.payload_left == 0:
                self.finish_payload(cycle)
        else:
            op = word >> 56
            if op == 0x10:
                window = Window(self.window_number, word & 0xFFFF, (word >> 16) & 0x3F, cycle)
                self.window_number = (self.window_number + 1) & 0xFFFF
                self.windows.append(window)
                if not 1 <= window.length <= arith.MAX_WINDOW_BLOCKS:
                    self.drop(window, cycle, "length")
                elif len(self.queue) >= QUEUE_DEPTH:
                    self.drop(window, cycle, "full")
                else:
                    self.queue.append(window)
            elif op == 0x20:
                self.payload_op = (op, word & 0x3F)
                self.payload_left = 4
                self.payload = []
                self.payload_discard = self.pending_swap is not None
                if self.payload_discard:
                    self.discards.append(cycle)
            elif op == 0x30:
                if self.kernel_held(cycle):
                    return
                self.payload_op = (op, word & 0xFF)
                self.payload_left = 1
                self.payload = []
            elif op == 0x40:
                self.pending_swap = word & 0xFFFF
            elif op == 0x50:
                self.enable = word & 0xF
        self.commands.pop(0)
        self.last_accept = cycle

    def finish_payload(self, cycle):
        op, address = self.payload_op
        if op == 0x20:
            if not self.payload_discard:
                value = sum(part << (64 * i) for i, part in enumerate(self.payload))
                self.sets[1 - self.active][address] = value
        else:
            self.kernel[address] = self.payload[0]

    # lanes

    def lane_step(self, n, cycle):
        lane = self.lanes[n]
        words = lane.words
        while lane.seen < len(words) and lane.visible[lane.seen] <= cycle:
            lane.seen += 1
        enabled = self.enable >> n & 1
        if lane.state == "discard":
            while lane.read < lane.seen:
                if words[lane.read].start and enabled:
                    lane.state = "start"
                    break
                lane.read += 1
        if lane.state == "start":
            count = lane.seen - lane.read
            if count >= OVERFLOW_MARK + self.timing.overflow_shift:
                lane.state = "discard"
                lane.read += 1
                self.exits.append((cycle, n, "overflow in start"))
                return False
            later = lane.next_start[lane.read + 1]
            if later < lane.seen and later < lane.read + START_WORDS:
                self.fail(cycle, f"lane {n} stream shorter than a block")
            return count >= START_WORDS
        if lane.state == "run":
            count = lane.seen - lane.read
            later = lane.next_start[lane.read]
            if later < lane.seen and later < lane.read + RUN_WORDS:
                lane.read = later
                lane.state = "start" if enabled else "discard"
                self.exits.append((cycle, n, "end"))
                return False
            if count >= OVERFLOW_MARK + self.timing.overflow_shift:
                lane.state = "discard"
                self.exits.append((cycle, n, "overflow"))
                return False
            return count >= RUN_WORDS
        return False

    def release(self, cycle, lanes):
        if cycle - self.last_release < RELEASE_II_CYCLES:
            return False
        starting = self.lanes[lanes[0]].state == "start"
        if starting:
            self.epoch += 1
            self.block = 0
            self.group = True
        else:
            self.block = (self.block + 1) & 0xFFFF
        if self.pending_swap is not None and self.pending_swap == self.block:
            self.active ^= 1
            self.pending_swap = None
        blocks = {}
        for n in lanes:
            lane = self.lanes[n]
            if starting:
                first = lane.read
                lane.read += START_WORDS
                lane.state = "run"
            else:
                first = lane.read - 4
                lane.read += RUN_WORDS
            chosen = lane.words[first:first + 16]
            if chosen[0].index != RUN_WORDS * self.block or chosen[-1].stream != chosen[0].stream:
                self.fail(cycle, f"lane {n} words out of step at block {self.block}")
            blocks[n] = chosen
        release = Release(cycle, self.block, self.epoch, tuple(lanes), set(lanes), self.active,
                          tuple(self.sets[self.active]), blocks)
        self.releases.append(release)
        self.window_release(release)
        self.last_release = cycle
        self.first_offer = None
        return True

    def go_idle(self, cycle):
        self.group = False
        self.first_offer = None
        self.end_open(cycle)

    def deskew_step(self, cycle, offers):
        limit_shift = self.timing.limit_shift
        running = [n for n in range(4) if self.lanes[n].state == "run"]
        if not running:
            if self.group:
                self.go_idle(cycle)
            offering = [n for n in range(4) if self.lanes[n].state == "start" and offers[n]]
            if not offering:
                self.first_offer = None
                return
            if self.first_offer is None:
                self.first_offer = cycle
            everyone = all(n in offering for n in range(4) if self.enable >> n & 1)
            if everyone or cycle - self.first_offer >= LIMIT_FIRST_CYCLES + limit_shift:
                self.release(cycle, offering)
            return
        offering = [n for n in running if offers[n]]
        if offering and self.first_offer is None:
            self.first_offer = cycle
        if not offering:
            self.first_offer = None
            if cycle - self.last_release >= QUIET_CYCLES + limit_shift:
                for n in running:
                    self.lanes[n].state = "discard"
                    self.exits.append((cycle, n, "quiet"))
                self.go_idle(cycle)
            return
        if len(offering) == len(running):
            self.release(cycle, offering)
        elif cycle - self.first_offer >= LIMIT_RUN_CYCLES + limit_shift:
            for n in running:
                if n not in offering:
                    self.lanes[n].state = "discard"
                    self.exits.append((cycle, n, "late"))
            self.release(cycle, offering)

    # resets

    def core_reset_start(self, cycle):
        self.resets.append(cycle)
        for window in self.windows:
            if window.status in ("queued", "open"):
                window.status = "reset"
                window.status_cycle = cycle
        self.clear_core()

    def lane_reset_seen(self, n, cycle):
        lane = self.lanes[n]
        if lane.state == "run":
            self.exits.append((cycle, n, "reset"))
        lane.state = "discard"
        lane.read = lane.seen
        for release in reversed(self.releases):
            if cycle - release.cycle > CT_LAST_CYCLES:
                break
            release.participants.discard(n)

    def run(self, end_cycle):
        initial = ceil_div(INITIAL_RESET_PS, CORE_PERIOD_PS) + 2
        for cycle in range(initial, end_cycle):
            in_core_reset = False
            for start, stop, stop_fs in self.core_resets:
                if start <= cycle < stop:
                    in_core_reset = True
                    if cycle == start:
                        self.core_reset_start(cycle)
                if cycle == stop:
                    for lane in self.lanes:
                        lane.read = max(lane.read, bisect.bisect_left(lane.times, stop_fs))
                        lane.seen = max(lane.seen, lane.read)
            if in_core_reset:
                for lane in self.lanes:
                    while lane.seen < len(lane.words) and lane.visible[lane.seen] <= cycle:
                        lane.seen += 1
                    lane.read = lane.seen
                continue
            resetting = set()
            for n, start, stop, stop_fs in self.lane_resets:
                if start <= cycle < stop:
                    resetting.add(n)
                    lane = self.lanes[n]
                    while lane.seen < len(lane.words) and lane.visible[lane.seen] <= cycle:
                        lane.seen += 1
                    self.lane_reset_seen(n, cycle)
                elif cycle == stop:
                    lane = self.lanes[n]
                    lane.read = max(lane.read, bisect.bisect_left(lane.times, stop_fs))
                    lane.seen = max(lane.seen, lane.read)
            self.command_step(cycle)
            offers = [False] * 4
            for n in range(4):
                if n not in resetting:
                    offers[n] = self.lane_step(n, cycle)
                count = self.lanes[n].seen - self.lanes[n].read
                self.lanes[n].most = max(self.lanes[n].most, count)
                if count > BUFFER_DEPTH - 2 and self.timing.overflow_shift <= 0:
                    self.fail(cycle, f"lane {n} buffer holds {count} words")
            self.deskew_step(cycle, offers)
        return self


# data path

class DataPath:
    def __init__(self):
        self.bins = {}

    def lane_bins(self, release, n):
        words = release.blocks[n]
        key = (n, words[0].stream, words[0].index, words[0].time_fs)
        if key not in self.bins:
            samples = []
            for word in words:
                samples.extend(arith.word_samples(word.data))
            self.bins[key] = arith.window_fft(samples)
        return self.bins[key]

    def corrected(self, release, previous):
        coefficients = release.coefficients
        if any(word is None for word in coefficients):
            raise ScenarioError(f"block {release.block} at cycle {release.cycle} uses an unloaded coefficient set")
        table = arith.unpack_coefficient_words(coefficients)
        zero = (0, 0)
        current = {n: self.lane_bins(release, n) for n in release.participants}
        former = {}
        if previous is not None and release.block > 0:
            for n in release.participants:
                if n in previous.participants and previous.blocks[n][0].stream == release.blocks[n][0].stream:
                    former[n] = self.lane_bins(previous, n)
        result = []
        for n in range(4):
            if n not in release.participants:
                result.append([zero] * arith.BINS)
                continue
            row = []
            for k in range(arith.BINS):
                z = [current[n][k],
                     current[n - 1][k] if n - 1 in current else zero,
                     current[n + 1][k] if n + 1 in current else zero,
                     former[n][k] if n in former else zero]
                row.append(arith.matrix_bin(z, table[n][k]))
            result.append(row)
        return result


@dataclass
class Expected:
    number: int
    header: int
    header_mask: int
    words: list
    lines: list
    flags: int
    last_release: int
    first_release: int
    epoch: int
    accepted: int = None


def header_bounds(window):
    last = window.releases[-1].cycle
    return last + HEADER_EARLY_CYCLES, last + HEADER_LATE_CYCLES


def attribute(headers, event_cycle, what):
    margin = ATTRIBUTION_MARGIN_CYCLES
    for index, (low, high) in enumerate(headers):
        if high < event_cycle - margin:
            continue
        if low > event_cycle + margin:
            return index
        raise ScenarioError(f"{what} at cycle {event_cycle} is too close to a header formed in cycles {low} to {high}")
    return None


def expected_windows(model, figures=False):
    closed = [w for w in model.windows if w.status == "closed"]
    for window in closed:
        last = window.releases[-1].cycle
        for reset in model.resets:
            if last + HEADER_EARLY_CYCLES - ATTRIBUTION_MARGIN_CYCLES <= reset <= last + LAST_WORD_LATE_CYCLES + ATTRIBUTION_MARGIN_CYCLES:
                raise ScenarioError(f"core reset at cycle {reset} meets the results of window {window.number}")
    emitted = [w for w in closed if not any(w.releases[-1].cycle <= reset <= w.releases[-1].cycle + LAST_WORD_LATE_CYCLES
                                            for reset in model.resets)]

    needed = {id(r) for w in emitted for r in w.releases}
    datapath = DataPath()
    tones = {}
    previous = None
    for release in model.releases:
        if previous is not None and not (release.epoch == previous.epoch and release.block == (previous.block + 1) & 0xFFFF):
            previous = None
        if id(release) in needed:
            corrected = datapath.corrected(release, previous)
            tones[id(release)] = [arith.inverse_tones(row) for row in corrected]
        previous = release

    epochs = [-1] + sorted(model.resets)

    def epoch_of(cycle):
        return bisect.bisect_right(epochs, cycle) - 1

    headers = [header_bounds(w) for w in emitted]
    dropped = [0] * len(emitted)
    discarded = [0] * len(emitted)
    for cycle, number, reason in model.drops:
        candidates = [i for i, w in enumerate(emitted) if epoch_of(w.accepted) == epoch_of(cycle)]
        index = attribute([headers[i] for i in candidates], cycle, f"drop of window {number} ({reason})")
        if index is not None:
            dropped[candidates[index]] += 1
    for cycle in model.discards:
        candidates = [i for i, w in enumerate(emitted) if epoch_of(w.accepted) == epoch_of(cycle)]
        index = attribute([headers[i] for i in candidates], cycle, "shadow write discard")
        if index is not None:
            discarded[candidates[index]] = 1

    result = []
    for i, window in enumerate(emitted):
        for j in range(window.length):
            for u in range(6):
                if window.kernel[6 * j + u] is None:
                    raise ScenarioError(f"window {window.number} reads kernel word {6 * j + u}, never written")
        flags = 0
        for n in range(4):
            if any(n not in r.participants for r in window.releases):
                flags |= 1 << n
        sets = {r.set_index for r in window.releases}
        last = window.releases[-1]
        header = arith.header_word(window.number, window.first, window.length, flags,
                                   last.set_index, len(sets) > 1, discarded[i], dropped[i])
        lane_results = []
        for n in range(4):
            blocks = [tones[id(r)][n] for r in window.releases]
            lane_results.append(arith.integrate(blocks, window.kernel))
        words = [arith.result_word(lane_results[n][t]) for t in range(arith.TONES) for n in range(4)]
        lines = [last.blocks[n][-1].line if n in last.participants else 0 for n in range(4)]
        figure = figures and flags == 0
        result.append(Expected(window.number, header, (1 << 64) - 1, words, lines, 2 if figure else 0,
                               last.cycle, window.releases[0].cycle, epoch_of(window.accepted), window.accepted))
    return result


# result fifo under backpressure

def ready_low(cycle, backpressure):
    low, period, start = backpressure
    return cycle >= start and (cycle - start) % period < low


def fifo_outcome(expected, backpressure, latency, room_slack):
    arrivals = {}
    for index, window in enumerate(expected):
        arrivals.setdefault(window.last_release + latency, []).append(index)
    accepted = [False] * len(expected)
    incoming = []
    occupancy = 0
    cycle = min(arrivals)
    last = max(arrivals)
    while cycle <= last or incoming:
        for index in arrivals.get(cycle, []):
            if occupancy + len(incoming) + WINDOW_WORDS <= RESULT_FIFO_DEPTH + room_slack:
                accepted[index] = True
                incoming.extend([cycle + k for k in range(WINDOW_WORDS)])
                incoming.sort()
        while incoming and incoming[0] <= cycle:
            incoming.pop(0)
            occupancy += 1
        if occupancy and not ready_low(cycle, backpressure):
            occupancy -= 1
        cycle += 1
    return accepted


def backpressure_flags(expected, backpressure):
    if backpressure is None or not expected:
        return [False] * len(expected)
    outcomes = []
    for latency in range(HEADER_EARLY_CYCLES, HEADER_LATE_CYCLES + 1, 5):
        for slack in (-4, 0, 4):
            outcomes.append(fifo_outcome(expected, backpressure, latency, slack))
    return [not all(o[i] for o in outcomes) for i in range(len(expected))]


# all variants

@dataclass
class Outcome:
    expected: list
    model: CoreModel
    may_drop: list


def evaluate(scenario, variants=VARIANTS, end_cycle=None):
    end_cycle = end_cycle or scenario.end_cycle
    reference = None
    for timing in variants:
        model = CoreModel(scenario, timing).run(end_cycle)
        expected = expected_windows(model, scenario.figures)
        if reference is None:
            reference = Outcome(expected, model, backpressure_flags(expected, scenario.backpressure))
            continue
        compare(reference.expected, expected, timing.name)
    return reference


def compare(reference, other, name):
    keys = [(e.epoch, e.number) for e in reference]
    other_keys = [(e.epoch, e.number) for e in other]
    if keys != other_keys:
        raise ScenarioError(f"{name}: windows {sorted(set(keys) ^ set(other_keys))} depend on timing")
    for a, b in zip(reference, other):
        if (a.header, a.words, a.lines) != (b.header, b.words, b.lines):
            fields = []
            if a.header != b.header:
                fields.append(f"header {a.header:016x} against {b.header:016x}")
            if a.words != b.words:
                fields.append("results")
            if a.lines != b.lines:
                fields.append(f"lines {a.lines} against {b.lines}")
            raise ScenarioError(f"{name}: window {a.number} of epoch {a.epoch} depends on timing: {', '.join(fields)}")
