import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import lockstep  # noqa: E402
from model import rxc_model as arith  # noqa: E402
from model import stimulus  # noqa: E402
from model.lockstep import Command, Event, Scenario, ScenarioError, Timing  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import gen_cases  # noqa: E402

FIRST_LINE = 112


class Bench:
    def __init__(self, seed=1, periods=(8_000_000,) * 4, offsets=(1000, 3000, 5000, 7000)):
        self.rng = random.Random(seed)
        self.lanes = [stimulus.LaneLines(p, o) for p, o in zip(periods, offsets)]
        self.commands = []
        self.events = []
        self.coefficients = stimulus.random_coefficients(self.rng)
        self.kernel = stimulus.random_kernel(self.rng)

    def stream(self, lanes, line, words):
        for n in lanes:
            lane = self.lanes[n]
            lane.idle(line - len(lane.lines))
            lane.words(stimulus.stream_words(self.rng, words, 0.3, True))

    def at(self, cycle, words):
        for word in words if isinstance(words, list) else [words]:
            self.commands.append(Command(cycle, word))

    def setup(self, kernel_words=48):
        cycle = 25
        for address, word in enumerate(arith.coefficient_words(self.coefficients)):
            self.at(cycle, arith.coefficient_command(address, word))
        for address in range(kernel_words):
            self.at(cycle, arith.kernel_command(address, self.kernel[address]))
        self.at(cycle, arith.swap_command(0))

    def scenario(self, end_cycle):
        length = max(len(lane.lines) for lane in self.lanes) + 8
        lanes = [lockstep.Lane(lane.period_fs, lane.first_edge_ps, lane.lines + [(0, 0)] * (length - len(lane.lines)))
                 for lane in self.lanes]
        commands = sorted(self.commands, key=lambda c: c.cycle)
        return Scenario(lanes, commands, self.events, 1500, None, end_cycle)

    def run(self, end_cycle, timing=Timing()):
        return lockstep.CoreModel(self.scenario(end_cycle), timing).run(end_cycle)


def stream_blocks(lines, first_line, block):
    words = [data for valid, data in lines[first_line + 12 * block:first_line + 12 * block + 16]]
    samples = []
    for word in words:
        samples.extend(arith.word_samples(word))
    return arith.window_fft(samples)


class DeskewTest(unittest.TestCase):
    def test_aligned_lanes_release_every_block(self):
        bench = Bench()
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 9)
        model = bench.run(3000)
        self.assertEqual([r.block for r in model.releases], list(range(10)))
        self.assertTrue(all(r.participants == {0, 1, 2, 3} for r in model.releases))
        spacing = {b.cycle - a.cycle for a, b in zip(model.releases, model.releases[1:])}
        self.assertTrue(spacing <= {101, 102, 103}, spacing)
        at_pins = (bench.lanes[3].edge_ps(FIRST_LINE + 15) + 1500) / lockstep.CORE_PERIOD_PS
        self.assertTrue(10 <= model.releases[0].cycle - at_pins <= 15, model.releases[0].cycle - at_pins)

    def test_silent_lane_waits_for_first_limit(self):
        bench = Bench()
        bench.setup()
        bench.stream((0, 1, 2), FIRST_LINE, 16 + 12 * 9)
        model = bench.run(3000)
        offered = bench.lanes[0].edge_ps(FIRST_LINE + 16) / lockstep.CORE_PERIOD_PS
        self.assertAlmostEqual(model.releases[0].cycle - offered, 128 + 6, delta=2)
        self.assertEqual(model.releases[0].participants, {0, 1, 2})
        self.assertLess(max(lane.most for lane in model.lanes), lockstep.OVERFLOW_MARK)
        self.assertGreaterEqual(max(lane.most for lane in model.lanes), 30)
        gaps = [b.cycle - a.cycle for a, b in zip(model.releases, model.releases[1:])]
        self.assertEqual(gaps[0], lockstep.RELEASE_II_CYCLES)

    def test_disabled_lane_is_not_waited_for(self):
        bench = Bench()
        bench.setup()
        bench.at(30, arith.enable_command(0b0111))
        bench.stream((0, 1, 2), FIRST_LINE, 16 + 12 * 4)
        model = bench.run(2000)
        offered = bench.lanes[2].edge_ps(FIRST_LINE + 16) / lockstep.CORE_PERIOD_PS
        self.assertLess(model.releases[0].cycle - offered, 12)

    def test_stopped_lane_is_dropped_after_run_limit(self):
        bench = Bench()
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 12)
        stop = bench.lanes[1].edge_ps(FIRST_LINE + 16 + 12 * 4 + 2)
        bench.events.append(Event(lockstep.CLOCK_STOP + 1, round(stop), 600_000))
        model = bench.run(3500)
        late = [e for e in model.exits if e[2] == "late"]
        self.assertEqual([e[1] for e in late], [1])
        dropped_at = [r for r in model.releases if r.cycle == late[0][0]][0]
        earlier = [r for r in model.releases if r.block == dropped_at.block - 1][0]
        self.assertGreaterEqual(dropped_at.cycle - earlier.cycle, lockstep.LIMIT_RUN_CYCLES)
        self.assertEqual(dropped_at.participants, {0, 2, 3})
        self.assertTrue(all(1 not in r.participants for r in model.releases if r.block > dropped_at.block))

    def test_lane_restarting_alone_overflows_in_start(self):
        bench = Bench()
        bench.setup()
        bench.stream((0, 2, 3), FIRST_LINE, 16 + 12 * 40)
        bench.stream((1,), FIRST_LINE, 16 + 12 * 5)
        bench.stream((1,), FIRST_LINE + 16 + 12 * 5 + 30, 300)
        model = bench.run(5000)
        self.assertIn("overflow in start", [e[2] for e in model.exits if e[1] == 1])
        self.assertTrue(all(1 not in r.participants for r in model.releases if r.block > 6))

    def test_lane_ending_its_stream_alone_leaves_at_once(self):
        bench = Bench()
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 12)
        gap = FIRST_LINE + 16 + 12 * 5
        bench.lanes[1].lines[gap:gap + lockstep.STREAM_GAP_CYCLES] = [(0, 0)] * lockstep.STREAM_GAP_CYCLES
        model = bench.run(3000)
        left = [e for e in model.exits if e[1] == 1]
        self.assertEqual(left[0][2], "end")
        before, after = [r for r in model.releases if r.block in (5, 6)]
        self.assertEqual(after.participants, {0, 2, 3})
        self.assertEqual(after.cycle, left[0][0])
        self.assertLess(after.cycle - before.cycle, lockstep.LIMIT_RUN_CYCLES)

    def test_stopped_group_goes_idle_after_quiet_limit(self):
        def make(kernel_cycle=None):
            bench = Bench()
            bench.setup()
            first = 16 + 12 * 6
            bench.stream(range(4), FIRST_LINE, first)
            bench.stream((0, 1, 2), FIRST_LINE + first + 24, 16 + 12 * 4)
            stop = bench.lanes[3].edge_ps(FIRST_LINE + first + 8)
            bench.events.append(Event(lockstep.CLOCK_STOP + 3, round(stop), 1_500_000))
            releases = bench.run(4000).releases
            bench.at(releases[4].cycle - 60, arith.window_command(4, 5))
            bench.at(releases[6].cycle + 60, arith.window_command(0, 1))
            if kernel_cycle is not None:
                bench.at(kernel_cycle, arith.kernel_command(0, 0x7FFF))
            return bench

        model = make().run(4000)
        last = [r for r in model.releases if r.epoch == 0][-1]
        quiet = [e for e in model.exits if e[2] == "quiet" and e[0] < last.cycle + 1000]
        self.assertEqual([e[1] for e in quiet], [3])
        self.assertEqual(quiet[0][0] - last.cycle, lockstep.QUIET_CYCLES)
        start = [r for r in model.releases if r.epoch == 1][0]
        self.assertEqual((start.block, start.participants), (0, {0, 1, 2}))
        self.assertGreaterEqual(start.cycle - quiet[0][0], lockstep.LIMIT_FIRST_CYCLES)
        self.assertEqual([(w.status, w.status_cycle) for w in model.windows][0], ("aborted", quiet[0][0]))

        model = make(quiet[0][0] + 20).run(4000)
        self.assertEqual(model.windows[1].status, "closed")
        self.assertEqual(model.windows[1].kernel[0], 0x7FFF)

    def test_short_stream_is_refused(self):
        bench = Bench()
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 10)
        bench.stream(range(4), FIRST_LINE + 30, 40)
        with self.assertRaises(ScenarioError):
            bench.run(2500)


class WindowTest(unittest.TestCase):
    def bench(self):
        bench = Bench(seed=4)
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 15)
        return bench

    def test_queue_rules(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        bench.at(releases[1].cycle - 60, arith.window_command(1, 3))
        bench.at(releases[1].cycle + 30, arith.window_command(3, 2))
        bench.at(releases[2].cycle + 31, arith.window_command(6, 0))
        bench.at(releases[2].cycle + 32, arith.window_command(6, 43))
        bench.at(releases[2].cycle + 33, arith.window_command(6, 2))
        model = bench.run(3500)
        self.assertEqual([(w.number, w.status) for w in model.windows],
                         [(0, "closed"), (1, "overlap"), (2, "length"), (3, "length"), (4, "closed")])
        expected = lockstep.expected_windows(model)
        self.assertEqual([e.number for e in expected], [0, 4])
        self.assertEqual([e.header >> 48 & 0xFF for e in expected], [3, 0])
        late = self.bench()
        late.at(releases[3].cycle + 30, arith.window_command(3, 2))
        late.at(releases[3].cycle + 31, arith.window_command(8, 1))
        model = late.run(3500)
        self.assertEqual([w.status for w in model.windows], ["late", "closed"])

    def test_results_match_independent_chain(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        bench.at(releases[2].cycle - 60, arith.window_command(2, 4))
        model = bench.run(3500)
        expected = lockstep.expected_windows(model)
        self.assertEqual(len(expected), 1)
        first = [next(i for i, (valid, _) in enumerate(lane.lines) if valid) for lane in bench.lanes]
        blocks = []
        for block in range(1, 6):
            bins = [stream_blocks(lane.lines, first[n], block) for n, lane in enumerate(bench.lanes)]
            blocks.append(bins)
        results = []
        zero = (0, 0)
        for n in range(4):
            tones = []
            for j in range(1, 5):
                corrected = []
                for k in range(32):
                    z = [blocks[j][n][k],
                         blocks[j][n - 1][k] if n > 0 else zero,
                         blocks[j][n + 1][k] if n < 3 else zero,
                         blocks[j - 1][n][k]]
                    corrected.append(arith.matrix_bin(z, bench.coefficients[n][k]))
                tones.append(arith.inverse_tones(corrected))
            results.append(arith.integrate(tones, bench.kernel))
        words = [arith.result_word(results[n][t]) for t in range(8) for n in range(4)]
        self.assertEqual(expected[0].words, words)
        self.assertEqual(expected[0].header, arith.header_word(0, 2, 4, 0, 1, 0, 0, 0))
        self.assertEqual(expected[0].lines, [first[n] + 12 * 5 + 15 for n in range(4)])

    def test_swap_and_discarded_write(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        second = stimulus.random_coefficients(bench.rng)
        cycle = releases[1].cycle + 30
        for address, word in enumerate(arith.coefficient_words(second)):
            bench.at(cycle, arith.coefficient_command(address, word))
        bench.at(releases[5].cycle + 30, arith.swap_command(8))
        bench.at(releases[5].cycle + 31, arith.coefficient_command(3, 0))
        bench.at(releases[6].cycle - 60, arith.window_command(6, 4))
        bench.at(releases[11].cycle - 60, arith.window_command(11, 1))
        model = bench.run(3500)
        self.assertEqual([r.set_index for r in model.releases[:10]], [1] * 8 + [0] * 2)
        first, second_window = lockstep.expected_windows(model)
        self.assertEqual(first.header >> 44 & 7, 0b110)
        self.assertEqual(second_window.header >> 44 & 7, 0b000)
        self.assertEqual(model.discards, [releases[5].cycle + 31])

    def test_kernel_write_waits_for_open_window(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        bench.at(releases[2].cycle - 60, arith.window_command(2, 3))
        bench.at(releases[3].cycle + 20, arith.kernel_command(0, 0x7FFF))
        bench.at(releases[3].cycle + 22, arith.window_command(8, 1))
        model = bench.run(3500)
        windows = [w for w in model.windows if w.status == "closed"]
        self.assertNotEqual(windows[0].kernel[0], 0x7FFF)
        self.assertEqual(windows[1].kernel[0], 0x7FFF)
        self.assertGreater(windows[1].accepted, releases[5].cycle)

    def test_full_queue_drops_window_command_at_once(self):
        bench = Bench(seed=5)
        bench.setup()
        bench.at(30, arith.enable_command(0))
        bench.at(30, [arith.window_command(first, 1) for first in range(2, 7)])
        bench.at(30, arith.enable_command(0b1111))
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 9)
        model = bench.run(3000)
        self.assertEqual([(w.first, w.status) for w in model.windows],
                         [(2, "closed"), (3, "closed"), (4, "closed"), (5, "closed"), (6, "full")])
        self.assertEqual(model.windows[4].status_cycle, model.windows[4].accepted)
        self.assertEqual(model.enable, 0b1111)
        self.assertEqual(model.releases[0].participants, {0, 1, 2, 3})
        expected = lockstep.expected_windows(model)
        self.assertEqual([e.number for e in expected], [0, 1, 2, 3])
        self.assertEqual([e.header >> 48 & 0xFF for e in expected], [1, 0, 0, 0])

    def test_unreachable_windows_leave_command_stream_running(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        cycle = releases[2].cycle + 30
        bench.at(cycle, [arith.window_command(500 + k, 1) for k in range(4)])
        bench.at(cycle, arith.window_command(6, 1))
        bench.at(cycle, arith.kernel_command(0, 0x7FFF))
        bench.at(cycle, arith.enable_command(0b0111))
        model = bench.run(3500)
        self.assertEqual([w.status for w in model.windows], ["queued"] * 4 + ["full"])
        self.assertEqual(model.kernel[0], 0x7FFF)
        self.assertEqual(model.enable, 0b0111)
        self.assertEqual(model.commands, [])

    def test_late_windows_at_front_go_at_one_release(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        bench.at(releases[4].cycle + 30, [arith.window_command(first, 1) for first in (3, 4, 5, 6)])
        bench.at(releases[5].cycle + 30, [arith.window_command(first, 1) for first in (7, 8)])
        model = bench.run(3500)
        self.assertEqual([(w.first, w.status) for w in model.windows],
                         [(3, "late"), (4, "late"), (5, "closed"), (6, "closed"), (7, "closed"), (8, "closed")])
        self.assertEqual({w.status_cycle for w in model.windows[:2]}, {releases[5].cycle})
        self.assertEqual(model.windows[2].releases[0].cycle, releases[5].cycle)
        expected = lockstep.expected_windows(model)
        self.assertEqual([e.header >> 16 & 0xFFFF for e in expected], [5, 6, 7, 8])
        self.assertEqual([e.header >> 48 & 0xFF for e in expected], [2, 0, 0, 0])

    def test_overlapping_windows_go_at_one_release(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        cycle = releases[5].cycle - 60
        bench.at(cycle, [arith.window_command(5, 3), arith.window_command(6, 1),
                         arith.window_command(7, 2), arith.window_command(8, 1)])
        model = bench.run(3500)
        self.assertEqual([(w.first, w.status) for w in model.windows],
                         [(5, "closed"), (6, "overlap"), (7, "overlap"), (8, "closed")])
        self.assertEqual({w.status_cycle for w in model.windows[1:3]}, {releases[6].cycle})
        self.assertEqual(model.windows[3].releases[0].cycle, releases[8].cycle)

    def test_kernel_write_waits_for_window_after_late_release(self):
        bench = Bench(seed=6)
        bench.setup()
        bench.stream((0, 1, 2), FIRST_LINE, 16 + 12 * 17)
        bench.stream((3,), FIRST_LINE, 16 + 12 * 8)
        block = {r.block: r for r in bench.run(4000).releases}
        bench.at(block[8].cycle - 60, [arith.window_command(8, 1), arith.window_command(9, 1)])
        bench.at(block[8].cycle + 60, arith.kernel_command(2, 0x1234))
        bench.at(block[8].cycle + 62, arith.window_command(14, 1))
        model = bench.run(4000)
        block = {r.block: r for r in model.releases}
        self.assertGreater(block[9].cycle - block[8].cycle, lockstep.LIMIT_RUN_CYCLES)
        self.assertEqual(block[9].participants, {0, 1, 2})
        windows = {w.first: w for w in model.windows}
        self.assertEqual([windows[first].status for first in (8, 9, 14)], ["closed"] * 3)
        self.assertEqual(windows[8].kernel[2], bench.kernel[2])
        self.assertEqual(windows[9].kernel[2], bench.kernel[2])
        self.assertEqual(windows[14].kernel[2], 0x1234)

        # block 10 follows at the release spacing, so the pass of block 9
        # is what holds the write after the window on block 9 closes
        pass_end = block[9].cycle + 80 + 2 * arith.BINS
        self.assertLess(block[10].cycle, pass_end)
        self.assertGreaterEqual(windows[14].accepted, pass_end)

    def test_window_ended_before_idle_comes_out(self):
        bench = Bench(seed=7)
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 6)
        releases = bench.run(3000).releases
        bench.at(releases[5].cycle - 60, arith.window_command(5, 2))
        bench.at(releases[6].cycle + 30, arith.kernel_command(0, 0x7FFF))
        bench.at(releases[6].cycle + 32, arith.window_command(0, 1))
        model = bench.run(3000)
        quiet = [e for e in model.exits if e[2] == "quiet"]
        self.assertEqual(len(quiet), 4)
        self.assertEqual([(w.status, w.status_cycle) for w in model.windows[:1]], [("closed", quiet[0][0])])
        self.assertGreater(model.windows[1].accepted, quiet[0][0])
        expected = lockstep.expected_windows(model)
        self.assertEqual([(e.number, e.header >> 16 & 0xFFFF) for e in expected], [(0, 5)])

    def test_timing_sensitive_window_is_refused(self):
        bench = self.bench()
        releases = bench.run(3500).releases
        bench.at(releases[4].cycle - 5, arith.window_command(4, 2))
        with self.assertRaises(ScenarioError):
            lockstep.evaluate(bench.scenario(3500))
        safe = self.bench()
        safe.at(releases[4].cycle - 60, arith.window_command(4, 2))
        self.assertEqual(len(lockstep.evaluate(safe.scenario(3500)).expected), 1)


class ResetTest(unittest.TestCase):
    def test_lane_reset_flags_lane_and_zeroes_neighbour_terms(self):
        bench = Bench(seed=9)
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 15)
        reset = bench.lanes[2].edge_ps(FIRST_LINE + 16 + 12 * 3 + 5) + 2500
        bench.events.append(Event(lockstep.LANE_RESET + 2, round(reset), 20_000))
        releases = bench.run(3500).releases
        bench.at(releases[7].cycle - 60, arith.window_command(7, 3))
        out = lockstep.evaluate(bench.scenario(3500))
        header = out.expected[0].header
        self.assertEqual(header >> 40 & 0xF, 0b0100)
        self.assertEqual(out.expected[0].words[2::4], [0] * 8)
        self.assertIn((2, "reset"), [(e[1], e[2]) for e in out.model.exits])

    def test_core_reset_restarts_numbering(self):
        bench = Bench(seed=10)
        bench.setup()
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 8)
        releases = bench.run(2000).releases
        bench.at(releases[1].cycle - 60, arith.window_command(1, 2))
        reset = releases[6].cycle * lockstep.CORE_PERIOD_PS
        bench.events.append(Event(lockstep.CORE_RESET, reset, 16_000))
        restart = FIRST_LINE + 16 + 12 * 8 + 120
        bench.stream(range(4), restart, 16 + 12 * 5)
        cycle = releases[6].cycle + 40
        for address, word in enumerate(arith.coefficient_words(bench.coefficients)):
            bench.at(cycle, arith.coefficient_command(address, word))
        for address in range(48):
            bench.at(cycle, arith.kernel_command(address, bench.kernel[address]))
        bench.at(cycle, arith.swap_command(0))
        bench.at(cycle, arith.window_command(0, 2))
        model = bench.run(4500)
        expected = lockstep.expected_windows(model)
        self.assertEqual([(e.number, e.header >> 16 & 0xFFFF) for e in expected], [(0, 1), (0, 0)])
        self.assertEqual(model.resets, [releases[6].cycle])

    def test_stream_gap_counts_from_first_edge_after_lane_reset(self):
        lane = stimulus.LaneLines(8_000_000, 1000)
        edge = 40
        release = lane.edge_ps(edge) - 3000
        reset = Event(lockstep.LANE_RESET, round(release - 16_000), 16_000)
        for first, starts in ((edge + 15, False), (edge + 16, True)):
            lines = [(0, 0)] * first + [(1, 5)] * 20
            words, _ = lockstep.lane_side(0, lockstep.Lane(lane.period_fs, lane.first_edge_ps, lines), [reset])
            self.assertEqual(bool(words), starts, first - edge)
            if starts:
                self.assertEqual((words[0].line, words[0].start), (first, True))

    def test_lane_reset_loses_word_before_first_edge_in_reset(self):
        lane = stimulus.LaneLines(8_000_000, 1000)
        edge = 60
        start = lane.edge_ps(edge) - 3000
        reset = Event(lockstep.LANE_RESET, round(start), 16_000)
        lines = [(0, 0)] * 30 + [(1, 7)] * 40
        words, _ = lockstep.lane_side(0, lockstep.Lane(lane.period_fs, lane.first_edge_ps, lines), [reset])
        self.assertEqual(words[-1].line, edge - 3)

    def test_exact_event_keeps_lane_side_in_event_variants(self):
        bench = Bench(seed=11)
        bench.stream(range(4), FIRST_LINE, 16 + 12 * 4)
        start = round(bench.lanes[1].edge_ps(FIRST_LINE + 30) + 2500)
        early = [t for t in lockstep.VARIANTS if t.event_shift < 0][0]
        lines = {}
        for exact in (False, True):
            bench.events = [Event(lockstep.LANE_RESET + 1, start, 16_000, exact)]
            for timing in (Timing(), early):
                model = lockstep.CoreModel(bench.scenario(1500), timing)
                lines[exact, timing.name] = [w.line for w in model.lanes[1].words]
        self.assertEqual(lines[True, "nominal"], lines[True, early.name])
        self.assertNotEqual(lines[False, "nominal"], lines[False, early.name])


class CaseTest(unittest.TestCase):
    def test_reset_in_read_out_needs_a_fitting_edge(self):
        case = gen_cases.Case("probe", 1, [8_000_000] * 4, [0] * 4)
        gen_cases.reset_in_read_out(case, 0, 56_000)
        self.assertEqual((case.events[0].start_ps, case.events[0].length_ps), (55_500, 16_000))
        with self.assertRaises(ScenarioError):
            gen_cases.reset_in_read_out(case, 0, 50_000)


if __name__ == "__main__":
    unittest.main()
