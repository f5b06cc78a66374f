# ==============================================================
# test_model.py
# Self-checks of the reference model and the cases
# ==============================================================

import json
import random
import shutil
import tempfile
import unittest
from pathlib import Path

import gen_cases
import gen_sine_rom
import zbsy_model as zm

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class Arithmetic(unittest.TestCase):

    def test_rounding_ties(self):
        self.assertEqual(zm.rnd(3, 1), 2)
        self.assertEqual(zm.rnd(-3, 1), -2)
        self.assertEqual(zm.rnd(5, 1), 3)
        self.assertEqual(zm.rnd(-5, 1), -3)
        self.assertEqual(zm.rnd(5, 2), 1)
        self.assertEqual(zm.rnd(6, 2), 2)
        self.assertEqual(zm.rnd(-6, 2), -2)
        self.assertEqual(zm.rnd(-7, 0), -7)

    def test_saturation(self):
        self.assertEqual(zm.sat(5000, 12), 2047)
        self.assertEqual(zm.sat(-5000, 12), -2048)
        # h1 reaches 2,231 and is held at 2,047
        self.assertEqual(zm.farrow(-128, -128, 127, -128, 256), -512)
        phase = 1 << 21
        self.assertEqual(zm.derotate(2047, 2047, phase), (511, 0))
        self.assertEqual(zm.derotate(-2048, -2048, phase), (-512, 0))

    def test_cordic(self):
        for c_i, c_q, want in ((1000, 0, 0), (0, 1000, 16384), (-1000, 0, 32768),
                               (0, -1000, 49152), (8192, 8192, 8192)):
            got = zm.cordic_atan(c_i, c_q)
            self.assertLessEqual(abs((got - want + 32768) % 65536 - 32768), 1, (c_i, c_q))

    def test_atan_table(self):
        import math
        table = [int(math.floor((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5))
                 for i in range(14)]
        self.assertEqual(table, list(zm.ATAN_TABLE))

    def test_reciprocal(self):
        self.assertEqual(zm.recip(1024), 16913)
        self.assertLess(zm.recip(96), 1 << 19)

    def test_farrow_whole_sample(self):
        rng = random.Random(7)
        for _ in range(1000):
            taps = [rng.randint(-128, 127) for _ in range(4)]
            self.assertEqual(zm.farrow(*taps, 0), 8 * taps[1])

    def test_farrow_cubic(self):
        # A cubic through the taps is reproduced to within rounding
        for mu in (128, 256, 512, 900):
            x = mu / 1024
            value = zm.farrow(-1, 0, 1, 8, mu)
            exact = 8 * (x + x * (x - 1) * (x + 1))
            self.assertLessEqual(abs(value - exact), 2, mu)

    def test_sine_table(self):
        table = zm.sine_table()
        self.assertEqual(len(table), 257)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[256], 2047)
        self.assertTrue(all(a <= b for a, b in zip(table, table[1:])))
        self.assertEqual(table, gen_sine_rom.table())
        self.assertEqual(zm.sincos(0), (0, 2047))
        self.assertEqual(zm.sincos(1 << 22), (2047, 0))
        self.assertEqual(zm.sincos(1 << 23), (0, -2047))
        self.assertEqual(zm.sincos((1 << 24) - 1), (0, 2047))

    def test_delta(self):
        self.assertEqual(zm.delta(100, 200, 100), 0)
        self.assertEqual(zm.delta(200, 100, 200), 0)
        self.assertGreater(zm.delta(100, 400, 300), 0)
        self.assertLess(zm.delta(300, 400, 100), 0)
        self.assertEqual(zm.delta(0, 600, 1000), 2048)
        self.assertEqual(zm.delta(0, 10, 1000), 0)
        self.assertEqual(zm.delta(100, 300, 200), 683)

    def test_correlation_peak(self):
        symbols = zm.uw_symbols(zm.DEFAULT_SET["uw"])
        x = [(0, 0)] * 70
        for k, (u_i, u_q) in enumerate(symbols):
            x[3 + 2 * k] = (50 * u_i, 50 * u_q)
        self.assertEqual(zm.corr(x, zm.DEFAULT_SET["uw"], 3), (3200, 0))
        self.assertEqual(zm.mag(3200, 0), 5000)
        self.assertEqual(zm.mag(8192, 8192), 65535)

    def test_handoff_nominal(self):
        est = zm.handoff(5, 100, 1000, 100, 1000, zm.recip(1024))
        self.assertEqual(est["T"], 1 << 23)
        self.assertEqual(est["dphi"], 0)
        self.assertEqual(est["phi0"], 1000 << 8)
        self.assertEqual(est["start"], (5 << 22) + (100 << 10))

    def test_handoff_wrap(self):
        est = zm.handoff(0, 0, 65000, 0, 500, zm.recip(96))
        self.assertEqual(est["dphi"], zm.rnd(1036 * zm.recip(96), 16))

    def test_handoff_time(self):
        self.assertEqual(zm.handoff_time(1000, 990), 1046)
        self.assertEqual(zm.handoff_time(1000, 1044), 1046)
        self.assertEqual(zm.handoff_time(1000, 1045), 1047)
        self.assertEqual(zm.handoff_time(1000, 1300), 1302)

    def test_round_pos(self):
        self.assertEqual(zm.round_pos(-1), (0, 0))
        self.assertEqual(zm.round_pos((3 << 22) + (1 << 21)), (3, 512))
        self.assertEqual(zm.round_pos(-(1 << 21)), (-1, 512))
        self.assertEqual(zm.round_pos((1 << 22) - (1 << 11)), (1, 0))


class Cases(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.workload = gen_cases.case_workload()
        cls.workload.run()

    def test_workload_symbols(self):
        errors, rotations, checked = self.workload.decode()
        self.assertEqual(checked, 10240)
        self.assertEqual(errors, 0)
        self.assertEqual(len(rotations), 1)

    def test_workload_back_to_back(self):
        cycles = [beat[0] for beat in self.workload.result["beats"]]
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + len(cycles))))

    def test_short_slots(self):
        case = gen_cases.case_short_slots()
        result = case.run()
        self.assertEqual((result["det"], result["drop"], result["miss"]), (26, 0, 0))
        errors, rotations, checked = case.decode()
        self.assertEqual((errors, checked), (0, 26 * 96))

    def test_single_lane(self):
        case = gen_cases.case_short_slots()
        case.run()
        single = zm.Block(1).run(case.pins, case.ops)
        self.assertTrue(all(beat[3] >> 20 == 0 for beat in single["beats"]))
        first = min(single["drained"])
        self.assertEqual(single["drained"][first], case.result["drained"][first])

    def test_checker_rejects_wrong_beat(self):
        folder = Path(tempfile.mkdtemp())
        try:
            case = gen_cases.case_short_slots()
            case.run()
            case.write_files(folder)
            _, problems = zm.check_case(folder)
            self.assertEqual(problems, [])

            path = folder / "expect.hex"
            lines = path.read_text().splitlines()
            lines[40] = f"{int(lines[40], 16) ^ 1:021x}"
            path.write_text("\n".join(lines) + "\n")
            _, problems = zm.check_case(folder)
            self.assertEqual(len(problems), 1)
        finally:
            shutil.rmtree(folder)

    def test_committed_cases(self):
        folders = sorted(p for p in CASES.iterdir() if p.is_dir())
        self.assertTrue(folders)
        for folder in folders:
            _, problems = gen_cases.check_folder(folder)
            self.assertEqual(problems, [], folder.name)


class RepeatedBlocks(unittest.TestCase):

    def det_case(self, slots, count):
        case = gen_cases.Case("repeat", 21)
        case.zero_data = True
        case.power_up()
        case.program(gen_cases.config(length=96, thresh=0), 2700)
        case.idle_until(3100)

        def block():
            for _ in range(slots):
                case.slot(48)

        case.repeat_block(block, count)
        case.close_slots()
        case.read(0x20, case.cycle + 500)
        case.read(0x21)
        case.idle(1000, valid=0)
        case.run()
        return case

    def test_fold_round_trip(self):
        beats = [(c, 0, 0, c % 7) for c in (5, 9)]
        beats += [(20 + 10 * k + j, 0, 0, j) for k in range(4) for j in (1, 4)]
        beats += [(65, 1, 0, 3)]
        folded = gen_cases.fold_beats(beats, 20, 10, 4)
        self.assertEqual(len(folded), 5)
        self.assertEqual(gen_cases.unfold_beats(folded, 20, 10, 4), beats)

    def test_same_as_model(self):
        case = gen_cases.case_short_slots()
        case.run()
        plain = zm.Block(2).run(case.pins, case.ops)
        self.assertEqual(plain["beats"], case.result["beats"])

    def test_block_of_slot_numbers(self):
        # The slot number comes back after 128 slots, and not before
        folder = Path(tempfile.mkdtemp())
        try:
            with self.assertRaises(ValueError):
                self.det_case(4, 3).write_files(folder)
        finally:
            shutil.rmtree(folder)

    def test_repeated_case_checked(self):
        folder = Path(tempfile.mkdtemp())
        try:
            case = self.det_case(128, 2)
            self.assertEqual(case.result["det"], 256)
            case.write_files(folder)
            _, problems = gen_cases.check_folder(folder)
            self.assertEqual(problems, [])
            self.assertEqual(len(zm.read_hex(folder / "expect.hex")), 128 * 48 + 1)

            path = folder / "ring.hex"
            lines = path.read_text().splitlines()
            lines[-2] = f"{int(lines[-2], 16) ^ 1:016x}"
            path.write_text("\n".join(lines) + "\n")
            _, problems = gen_cases.check_folder(folder)
            self.assertEqual(len(problems), 1)
        finally:
            shutil.rmtree(folder)


class Saturation(unittest.TestCase):
    """Counters hold at 65,535 (specification, section 2.3)."""

    def reads(self, name, addr):
        values = []
        for line in zm.read_hex(CASES / name / "ring.hex"):
            if (line >> 24) & 0xFF == zm.OP_READ and (line >> 16) & 0xFF in (addr, addr + 1):
                values.append(line & 0xFF)
        return [low | (high << 8) for low, high in zip(values[::2], values[1::2])]

    def test_committed_reads(self):
        self.assertEqual(self.reads("saturate_drop", 0x24), [65532] + [65535] * 3)
        self.assertEqual(self.reads("saturate_miss", 0x22), [65532] + [65535] * 3)
        self.assertEqual(self.reads("saturate_det", 0x20), [65534] + [65535] * 3)

    def test_drops_beyond_ceiling(self):
        case = gen_cases.case_saturate_drop()
        result = case.run()
        late = sum(f.outcome in ("late", "tap") for f in result["fills"])
        self.assertEqual(result["dropped_slots"] + late, 65538)
        self.assertEqual(result["drop"], 65535)

    def test_misses_beyond_ceiling(self):
        case = gen_cases.case_saturate_miss()
        result = case.run()
        self.assertEqual(sum(f.outcome == "miss" for f in result["fills"]), 65538)
        self.assertEqual(result["miss"], 65535)


class Revision(unittest.TestCase):
    """REVISION at 0x7F reads the release and ignores writes."""

    def reads(self, ops):
        ring = zm.RingTimeline([(0, code, addr, data) for code, addr, data in ops]
                               + [(0, zm.OP_END, 0, 0)])
        return [ring.reads[index] for index, op in enumerate(ops) if op[0] == zm.OP_READ]

    def test_release(self):
        self.assertEqual(zm.REVISION, 0x18)
        self.assertEqual(self.reads([(zm.OP_READ, 0x7F, 0)]), [0x18])

    def test_write_ignored(self):
        ops = [(zm.OP_WRITE, 0x04, 0x05), (zm.OP_WRITE, 0x7F, 0xED), (zm.OP_READ, 0x7F, 0),
               (zm.OP_READ, 0x04, 0), (zm.OP_READ, 0x00, 0), (zm.OP_READ, 0x11, 0)]
        self.assertEqual(self.reads(ops), [0x18, 0x05, 0x00, 0xE3])

    def test_corners_case_reads(self):
        ops = [((line >> 24) & 0xFF, (line >> 16) & 0xFF, (line >> 8) & 0xFF, line & 0xFF)
               for line in zm.read_hex(CASES / "corners" / "ring.hex")]
        first = next(index for index, op in enumerate(ops) if op[1] == 0x7F)
        self.assertEqual(ops[first:first + 4], [(zm.OP_READ, 0x7F, 0, 0x18),
                                                (zm.OP_WRITE, 0x7F, 0xE7, 0xE7),
                                                (zm.OP_READ, 0x7F, 0, 0x18),
                                                (zm.OP_READ, 0x04, 0, 0x04)])
        later = [op for op in ops[first + 4:] if op[1] == 0x7F]
        self.assertEqual(later, [(zm.OP_WRITE, 0x7F, 0x3C, 0x3C), (zm.OP_READ, 0x7F, 0, 0x18)])


class Refused(unittest.TestCase):
    """REFUSED tells whether the last commit written was taken."""

    def ring(self, ops, resets=None):
        return zm.RingTimeline(ops + [(0, zm.OP_END, 0, 0)], resets)

    def status(self, ring):
        return [ring.reads[index] for index, op in enumerate(ring.ops)
                if op[1] == zm.OP_READ and op[2] == 0x01]

    def test_refused_while_pending(self):
        ring = self.ring([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WRITE, 0x00, 0x03),
                          (0, zm.OP_READ, 0x01, 0)])
        self.assertEqual(ring.outcomes, {0: "accepted", 1: "pending"})
        self.assertEqual(self.status(ring), [0x03])
        self.assertEqual(len(ring.commits), 1)

    def test_cleared_by_accepted_commit(self):
        ring = self.ring([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WRITE, 0x00, 0x03),
                          (0, zm.OP_WAIT_IDLE, 0, 0), (0, zm.OP_READ, 0x01, 0),
                          (0, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_READ, 0x01, 0),
                          (0, zm.OP_WAIT_IDLE, 0, 0), (0, zm.OP_READ, 0x01, 0)])
        self.assertEqual(self.status(ring), [0x02, 0x01, 0x00])

    def test_set_by_invalid_set(self):
        ring = self.ring([(0, zm.OP_WRITE, 0x06, 0), (3000, zm.OP_WRITE, 0x00, 0x03),
                          (0, zm.OP_READ, 0x01, 0)])
        self.assertEqual(ring.outcomes, {1: "invalid"})
        self.assertEqual(self.status(ring), [0x02])
        self.assertEqual(ring.commits, [])

    def test_cleared_by_ring_reset(self):
        ring = self.ring([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WRITE, 0x00, 0x03),
                          (0, zm.OP_WAIT_IDLE, 0, 0), (0, zm.OP_READ, 0x01, 0),
                          (0, zm.OP_RING_RESET, 0, 4), (0, zm.OP_READ, 0x01, 0)])
        self.assertEqual(self.status(ring), [0x02, 0x00])

    def test_enable_of_ignored_commit(self):
        # The working ENABLE follows every CTRL write, taken or not
        ring = self.ring([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WRITE, 0x00, 0x02),
                          (0, zm.OP_READ, 0x01, 0), (0, zm.OP_READ, 0x00, 0)])
        self.assertEqual(ring.outcomes[1], "pending")
        self.assertEqual(ring.reads[2], 0x03)
        self.assertEqual(ring.reads[3], 0x00)
        self.assertEqual(ring.committed_history[-1][1]["enable"], 1)

    def test_commit_near_clear_is_open(self):
        # Commit window of nine ring cycles from about cycle 3045: a
        # commit started 96 cycles later lands on its clear edge
        for cycle, outcome in ((3060, "pending"), (3096, None), (3120, "accepted")):
            ops = [(3000, zm.OP_WRITE, 0x00, 0x03), (cycle, zm.OP_WRITE, 0x00, 0x03)]
            if outcome is None:
                with self.assertRaises(ValueError):
                    self.ring(ops)
            else:
                self.assertEqual(self.ring(ops).outcomes[1], outcome)

    def test_status_near_clear_is_open(self):
        with self.assertRaises(ValueError):
            self.ring([(3000, zm.OP_WRITE, 0x00, 0x03), (3106, zm.OP_READ, 0x01, 0)])


class PendingWindows(unittest.TestCase):
    """Bounds of PENDING at the bench's clocks, for any ring phase."""

    def test_bench_period(self):
        design = json.loads((ROOT / "design.json").read_text())
        clk = next(clock for clock in design["clocks"] if clock["port"] == "clk")
        self.assertEqual(zm.CLK_NS, clk["period_ns"])
        self.assertEqual(zm.GRADE_PERIODS_NS[zm.STANDARD_GRADE], clk["period_ns"])

    def test_commit_window(self):
        # PENDING from the commit's DATA edge for nine ring cycles
        edges = zm.RingEdges([(0, 8)])
        self.assertEqual(edges.clear_after, (90.0, 90.0))
        ring = zm.RingTimeline([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_END, 0, 0)])
        window = ring.edges.windows[-1]
        start = ring.edges.bounds(window.start)
        clear = ring.edges.bounds(window.clear)
        self.assertEqual(window.start.anchor, window.clear.anchor)
        self.assertAlmostEqual(start[0] - ring.edges.clk_time(3000), 40.0)
        self.assertAlmostEqual(start[1] - start[0], 10.0)
        self.assertAlmostEqual(clear[0] - start[0], 90.0)

    def test_reload_window(self):
        edges = zm.RingEdges([(0, 8), (1000, 1100)])
        window = edges.resets[1].window
        start = edges.bounds(window.start)
        clear = edges.bounds(window.clear)
        clk = edges.clk_time
        # Earliest start: a snapshot loaded at edge A + 3, captured two
        # ring edges later. Latest: a load at edge A + 2 without the
        # flag, a whole status loop (60 ns and three clk cycles) to the
        # next, and three ring edges to its capture. Earliest clear:
        # held to edge B + 24, then the acknowledge. Latest: nine ring
        # cycles after the latest start.
        self.assertAlmostEqual(start[0], clk(1004) + 20.0)
        self.assertAlmostEqual(start[1], clk(1006) + 90.0)
        self.assertAlmostEqual(clear[0], clk(1125) + 50.0)
        self.assertAlmostEqual(clear[1], clk(1006) + 180.0)

    def test_opening_independent_of_length(self):
        short = zm.RingEdges([(0, 8), (1000, 1001)])
        long = zm.RingEdges([(0, 8), (1000, 1400)])
        self.assertEqual(short.bounds(short.resets[1].window.start),
                         long.bounds(long.resets[1].window.start))

    def test_resets_too_close(self):
        with self.assertRaises(ValueError):
            zm.RingEdges([(0, 8), (1000, 1100), (1150, 1200)])

    def test_commit_inside_clk_reset(self):
        # Inside a long clk reset, a commit near the reload window's
        # opening is open, and one after its latest opening is refused
        ops = [(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WAIT_IDLE, 0, 0),
               (5030, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_END, 0, 0)]
        with self.assertRaises(ValueError):
            zm.RingTimeline(ops, [(0, 8), (5000, 5400)])
        ops[2] = (5200, zm.OP_WRITE, 0x00, 0x03)
        ring = zm.RingTimeline(ops, [(0, 8), (5000, 5400)])
        self.assertEqual(ring.outcomes, {0: "accepted", 2: "pending"})

    def test_commit_held_by_clk_reset(self):
        ops = [(4939, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_WRITE, 0x00, 0x03),
               (0, zm.OP_WAIT_IDLE, 0, 0), (0, zm.OP_READ, 0x01, 0), (0, zm.OP_END, 0, 0)]
        ring = zm.RingTimeline(ops, [(0, 8), (5000, 5400)])
        self.assertEqual(ring.outcomes, {0: "accepted", 1: "pending"})
        self.assertEqual(ring.reads[3], 0x02)
        self.assertTrue(ring.edges.resets[1].absorbed)
        clear = ring.edges.bounds(ring.edges.windows[-1].clear)
        self.assertAlmostEqual(clear[0], ring.edges.clk_time(5425) + 50.0)
        # A little later, the load may come before the reset
        ops[0] = (4920, zm.OP_WRITE, 0x00, 0x03)
        with self.assertRaises(ValueError):
            zm.RingTimeline(ops, [(0, 8), (5000, 5400)])

    def test_generation_refused(self):
        # The release 1.1 form of the clk_reset case's last step: the
        # first commit lands inside the long reset
        case = gen_cases.Case("open", 14)
        case.power_up()
        case.program(gen_cases.config(length=256), 2700)
        case.idle_until(6000)
        reset_line = case.cycle
        case.reset(low=400)
        case.commit(reset_line + 60, wait=False)
        case.write(0x00, 0x03)
        case.op(0, zm.OP_WAIT_IDLE)
        case.read(0x01)
        case.idle(1000)
        with self.assertRaises(ValueError):
            case.run()

    def test_case_steps_inside(self):
        # The new steps land inside their windows, with the margins
        # that the listing gives
        case = gen_cases.case_clk_reset()
        ring = case.run()["ring"]
        refused = [index for index, outcome in ring.outcomes.items() if outcome == "pending"]
        self.assertEqual(len(refused), 2)
        lines = [line for line in zm.window_lines(ring)
                 if any(line.startswith(f"op {index} ") for index in refused)]
        self.assertIn("inside reload line", lines[0])
        self.assertIn("inside commit op", lines[1])


class Grades(unittest.TestCase):
    """Both speed grades run the same cases."""

    def test_fast_design_file(self):
        # Present only once the 1,200 MHz design file is in the tree
        path = ROOT / "design_1200.json"
        if not path.exists():
            self.skipTest("no design_1200.json")
        design = json.loads(path.read_text())
        clk = next(clock for clock in design["clocks"] if clock["port"] == "clk")
        self.assertEqual(zm.GRADE_PERIODS_NS["1200"], clk["period_ns"])

    def check_figures(self, clk_ns, pending, bounds):
        figures = zm.handshake_figures(clk_ns)
        self.assertEqual(figures["pending_ring_cycles"], (pending, pending))
        keys = ("earliest_opening", "latest_opening", "earliest_closing", "latest_closing_short",
                "latest_closing_long", "earliest_reload", "latest_reload_short", "latest_reload_long")
        self.assertEqual([round(figures[key], 1) for key in keys], bounds)

    def check_commit_figures(self, clk_ns, arrival, held):
        figures = zm.handshake_figures(clk_ns)
        self.assertEqual([round(value, 1) for value in figures["commit_arrival"]], arrival)
        self.assertEqual([round(value, 1) for value in figures["held_commit_clear"]], held)
        self.assertEqual(figures["status_age_ring_cycles"], 9)

    def test_figures_standard(self):
        self.check_figures(0.941, 9, [21.3, 97.6, 75.1, 194.3, 85.8, 22.0, 132.3, 22.0])
        self.check_commit_figures(0.941, [32.6, 33.6], [75.1, 85.8])

    def test_figures_1200(self):
        self.check_figures(0.833, 8, [24.0, 110.0, 82.0, 207.1, 94.0, 22.0, 146.0, 22.0])
        self.check_commit_figures(0.833, [34.0, 35.0], [82.0, 94.0])

    def test_commit_window_1200(self):
        ring = zm.RingTimeline([(3000, zm.OP_WRITE, 0x00, 0x03), (0, zm.OP_END, 0, 0)],
                               clk_ns=zm.GRADE_PERIODS_NS["1200"])
        window = ring.edges.windows[-1]
        start = ring.edges.bounds(window.start)
        clear = ring.edges.bounds(window.clear)
        self.assertAlmostEqual(start[0] - ring.edges.clk_time(3000), 40.0)
        self.assertAlmostEqual(clear[0] - start[0], 80.0)

    def status_case(self, read_cycle):
        case = gen_cases.Case("two_grades", 15)
        case.power_up()
        case.program(gen_cases.config(length=256), 2700)
        case.idle_until(4000)
        case.write(0x00, 0x03, 4000)
        index = case.read(0x01, read_cycle)
        case.idle(600)
        return case, index

    def test_status_open_at_1200(self):
        # The commit's PENDING clears 130 to 140 ns after its cycle field
        # at 0.941 ns and 120 to 130 ns at 0.833 ns. A STATUS read with
        # the field 119 cycles later takes PENDING 142 to 152 ns after
        # the commit's field at the first grade and 129 to 139 ns at the
        # second.
        case, index = self.status_case(4119)
        result = case.run([zm.STANDARD_GRADE])
        self.assertEqual(result["reads"][index], 0x00)
        case, index = self.status_case(4119)
        with self.assertRaisesRegex(ValueError, "at 1200 MHz"):
            case.run()

    def test_status_decided_at_both(self):
        case, index = self.status_case(4140)
        result = case.run()
        self.assertEqual(set(case.results), set(zm.GRADE_PERIODS_NS))
        self.assertEqual(result["reads"][index], 0x00)
        self.assertEqual(case.results["1200"]["reads"], result["reads"])

    def test_grades_differ(self):
        # A second grade whose beats differ is refused
        case, _ = self.status_case(4140)
        case.run()
        other = dict(case.results["1200"])
        other["beats"] = other["beats"] + [(9999, 1, 0, 0)]
        case.results["1200"] = other
        with self.assertRaisesRegex(ValueError, "beats at 1200 MHz"):
            case.check_grades()

    def test_slot_start_near_reload(self):
        # The model reloads 40 cycles after a clk reset, the handshake
        # 22 to 65.5 cycles after edge B + 2 at 0.941 ns and 22 to 71.0
        # at 0.833 ns
        case = gen_cases.Case("reload", 16)
        case.power_up()
        case.program(gen_cases.config(length=256), 2700)
        case.idle_until(5000)
        case.reset(low=64)
        case.idle(60)
        case.slot(128)
        case.idle(600)
        with self.assertRaisesRegex(ValueError, "reload"):
            case.run()

    def test_bench_cases_at_1200(self):
        design = json.loads((ROOT / "design.json").read_text())
        for run in design["bench"]["plusargs"]:
            name = run.split("=")[1]
            _, problems = gen_cases.check_folder(CASES / name, zm.GRADE_PERIODS_NS["1200"])
            self.assertEqual(problems, [], name)


class ForcedTap(zm.Block):
    """Drops every drained burst of a 300-word fill at the tap check."""

    def finish(self, fill):
        super().finish(fill)
        if fill.outcome == "drain" and len(fill.words) == 300:
            fill.outcome = "tap"


class LongSlots(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.edges = gen_cases.case_edges()
        cls.edges.run()

    def fills(self, words, length=96):
        return [f for f in self.edges.result["fills"]
                if len(f.words) == words and f.length == length and f.outcome == "drain"]

    def test_waits_for_fill(self):
        fill, = self.fills(300)
        self.assertLess(fill.t_last + zm.EST_LATENCY, fill.after_cycle)
        self.assertEqual(fill.handoff, fill.after_cycle + 2)
        self.assertEqual(fill.t0, fill.after_cycle + 5)
        self.assertEqual(fill.nw, 300)
        first = [b for b in self.edges.result["beats"] if b[2] == (fill.slot | 0x80)]
        self.assertEqual(first[0][0], fill.t0 + zm.BEAT_LATENCY)

    def test_next_burst_queues(self):
        fill, = self.fills(512, 256)
        self.assertEqual(fill.t0, fill.after_cycle + 5)
        after = next(f for f in self.edges.result["fills"] if f.open_cycle == fill.after_cycle)
        self.assertLess(after.t_last + zm.EST_LATENCY + 1, fill.t0 + 128)
        self.assertEqual(after.t0, fill.t0 + 128)
        cycles = [b[0] for b in self.edges.result["beats"] if b[0] >= fill.t0][:128 + 48]
        self.assertEqual(cycles, list(range(cycles[0], cycles[0] + 128 + 48)))

    def test_two_queued(self):
        # The third burst is handed off before the second launches
        fill, = self.fills(512, 1024)
        second, third = [f for f in self.edges.result["fills"]
                         if f.open_cycle > fill.open_cycle and f.length == 96]
        self.assertLess(third.handoff, second.t0 - 1)
        self.assertEqual(second.t0, fill.t0 + 512)
        self.assertEqual(third.t0, second.t0 + 48)
        self.assertNotEqual(second.est["dphi"], third.est["dphi"])

    def test_counts(self):
        result = self.edges.result
        self.assertEqual((result["det"], result["miss"], result["drop"]), (13, 2, 4))
        errors, _, checked = self.edges.decode()
        self.assertEqual((errors, checked), (0, 11 * 96 + 256 + 1024))

    def test_tap_drop_idle(self):
        # The buffer opens again in the cycle after its would-be hand-off
        case = gen_cases.Case("tap_idle", 11)
        case.power_up()
        case.program(gen_cases.config(length=96), 2700)
        case.idle_until(3100)
        case.slot(300, gen_cases.random_burst(case, 96, zm.DEFAULT_SET["uw"], 500, 1e-3), offset=2)
        for _ in range(3):
            case.slot(1)
        case.slot(56)
        case.close_slots()
        case.pins = case.render()
        case.op(0, zm.OP_END)
        result = ForcedTap(2).run(case.pins, case.ops)
        long_fill = result["fills"][0]
        self.assertEqual(long_fill.outcome, "tap")
        a_e = long_fill.after_cycle
        self.assertEqual(long_fill.handoff, a_e + 2)
        opened = {f.open_cycle: f.index for f in result["fills"]}
        self.assertEqual(opened.get(a_e), 1)
        self.assertEqual(opened.get(a_e + 1), 2)
        self.assertNotIn(a_e + 2, opened)
        self.assertEqual(opened.get(a_e + 3), 0)
        self.assertEqual((result["dropped_slots"], result["drop"]), (1, 2))
        self.assertEqual(result["det"], 0)


class CarrierRange(unittest.TestCase):

    SYMBOL_RATE = 2.125e9

    def beyond(self, mhz):
        case = gen_cases.Case("beyond", 12)
        cfg = gen_cases.config()
        case.power_up()
        case.program(cfg, 2700)
        case.idle_until(3100)
        for sign in (1, -1):
            burst = gen_cases.drift_burst(case, 1024, cfg["uw"], 0, (-0.3, 0.3))
            burst.freq = sign * mhz * 1e6 / self.SYMBOL_RATE / burst.period
            burst.beyond_range = True
            case.slot(512, burst)
        case.idle(64)
        case.run()
        return case

    def test_stated_range(self):
        self.assertAlmostEqual(zm.carrier_range(1024) * self.SYMBOL_RATE / 1e6, 0.964, places=3)
        self.assertAlmostEqual(zm.carrier_range(96) * self.SYMBOL_RATE / 1e6, 14.941, places=3)

    def test_range_edges_decode(self):
        case = gen_cases.case_carrier_range()
        result = case.run()
        self.assertEqual((result["det"], result["drop"], result["miss"]), (11, 0, 0))
        errors, rotations, checked = case.decode()
        self.assertEqual((errors, checked), (0, 5 * 1024 + 6 * 96))
        self.assertEqual(len(rotations), 1)

    def test_beyond_range_wraps(self):
        # 1.5 MHz advances 0.70 turn over D = 992 symbols, which the
        # estimate reads as -0.30 turn, so most symbols decode wrongly
        case = self.beyond(1.5)
        errors, _, checked = case.decode()
        self.assertEqual(checked, 2048)
        self.assertGreater(errors, checked // 2)
        for burst, fill in zip(case.bursts, case.result["fills"]):
            true_step = burst.carrier * (1 << 24)
            whole_turn = (1 << 24) / 992
            self.assertAlmostEqual(abs(fill.est["dphi"] - true_step) / whole_turn, 1.0, delta=0.02)

    def test_generator_refuses_beyond_range(self):
        case = gen_cases.Case("refused", 13)
        burst = gen_cases.carrier_burst(case, 1024, zm.DEFAULT_SET["uw"], 1.01, 0)
        with self.assertRaises(ValueError):
            case.slot(512, burst)


class RoundingTies(unittest.TestCase):
    """The tie rule of rnd(Y, i) in the arctangent, and the case that
    shows it at the ports."""

    def test_one_sign_each(self):
        # (9, -3) meets a deciding tie of a negative Y, (-40, 2) one of a
        # positive Y, and (1000, 0) none
        for c, decided in (((9, -3), {-1}), ((-40, 2), {1}), ((1000, 0), set())):
            for sign in (-1, 1):
                changed = gen_cases.atan_ties_toward_zero(*c, sign) != zm.cordic_atan(*c)
                self.assertEqual(changed, sign in decided, (c, sign))

    def test_ties_changes_expected_beats(self):
        # Ties of either sign rounded toward zero must change beats of the
        # committed case, and nothing else
        for sign in (-1, 1):
            with gen_cases.TiesTowardZero(sign):
                _, problems = gen_cases.check_folder(CASES / "cordic_ties")
            self.assertTrue(problems, sign)
            for problem in problems:
                self.assertTrue(problem.startswith("expect.hex line "), problem)


if __name__ == "__main__":
    unittest.main()
