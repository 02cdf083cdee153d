import math
import random
import re
import subprocess
import sys
import unittest
from pathlib import Path

import align_model as model

ROOT = Path(__file__).resolve().parent.parent
MAX_POS = model.max_positions()


def params_for(rng, count):
    params = []
    for _ in range(count):
        sigma = 1.5 + 1.5 * rng.random()
        log_term = round(-64 * math.log(sigma * math.sqrt(2 * math.pi)))
        params.append((round(32 * (60 + 70 * rng.random())), round(128 / sigma), log_term))
    return params


def events_along(rng, params, count):
    events = []
    position = 0
    for _ in range(count):
        if rng.random() < 0.3:
            position = min(position + 1, len(params) - 1)
        mean, inv_sigma, _ = params[position]
        events.append(round(mean + rng.gauss(0, 1) * 32 * 128 / inv_sigma))
    return events


def bases_word(n_events, n_pos, bases):
    data = n_events | (n_pos << 7)
    for k in range(26):
        data |= bases[k] << (12 + 2 * k)
    return [(model.WEST_BASES, data), (model.WEST_BASES, bases[26] | (bases[27] << 2) | (bases[28] << 4))]


def event_words(raws):
    words = []
    for k in range(0, len(raws), 4):
        data = 0
        for i, raw in enumerate(raws[k:k + 4]):
            data |= (raw & 0xFFFF) << (16 * i)
        words.append((model.WEST_EVENTS, data))
    return words


def load_words(bases, n_pos, rng):
    words = []
    for j in range(n_pos):
        sigma = 1.5 + 1.5 * rng.random()
        entry = model.make_entry(round(32 * (60 + 70 * rng.random())), round(128 / sigma), -100)
        for index in (model.kmer(bases, j), model.kmer(bases, j) + 4096):
            words.append((model.WEST_TABLE, (index << 32) | entry))
    return words


class CorrectionTest(unittest.TestCase):
    def test_points(self):
        points = (0, 31, 32, 511, 512)
        self.assertEqual([model.g(d) for d in points], [44, 31, 30, 0, 0])
        self.assertEqual([model.g(d, eco=True) for d in points], [44, 30, 30, 0, 0])

    def test_close_to_log(self):
        for eco in (False, True):
            for d in range(1024):
                exact = 64 * math.log1p(math.exp(-d / 64))
                self.assertLessEqual(abs(model.g(d, eco) - exact), 2, f"d={d} eco={eco}")

    def test_rounding_to_nearest(self):
        for d in range(512):
            i, f = d >> 5, d & 31
            line = model.CORRECTION_TABLE[i] - (model.CORRECTION_TABLE[i] - model.CORRECTION_TABLE[i + 1]) * f / 32
            self.assertTrue(0 <= model.g(d) - line < 1, f"d={d}")
            self.assertTrue(-0.5 <= model.g(d, eco=True) - line < 0.5, f"d={d}")

    def test_both_loop_corrections_round(self):
        # g(44) is 27 truncated and 26 rounded, g(0) is 44 in both
        self.assertEqual(model.log_add3(0, -44, -1000), 27)
        self.assertEqual(model.log_add3(0, -44, -1000, eco=True), 26)
        self.assertEqual(model.log_add3(0, 0, 0), 44 + 27)
        self.assertEqual(model.log_add3(0, 0, 0, eco=True), 44 + 26)

    def test_three_equal_sums(self):
        for eco in (False, True):
            value = model.log_add3(-500, -500, -500, eco) + 500
            self.assertLessEqual(abs(value - 64 * math.log(3)), 2)
            self.assertNotEqual(value, 2 * model.g(0, eco))

    def test_three_equal_predecessors_in_recurrence(self):
        params = [(3000, 64, -100)] * 3
        debug = {}
        model.align_window([3000, 3000], params, 3, 0, 0, 0, debug=debug)
        alpha = debug["alpha"][0]
        self.assertEqual(alpha[0], alpha[1])
        self.assertEqual(alpha[1], alpha[2])
        added = debug["forward_store"][1][2] - alpha[0]
        self.assertLessEqual(abs(added - 64 * math.log(3)), 2)


class EmissionTest(unittest.TestCase):
    def test_clamp_before_offset(self):
        # -5 nat at position 0, -80 nat before the floor at position 1
        params = [(3000, 128, -100), (1000, 128, -100)]
        x = 3084
        self.assertEqual(model.emission(x, *params[0]), -320)
        self.assertEqual(model.emission(x, *params[1]), model.EMIT_FLOOR)

        plain = model.column_emissions(x, params, 2)
        moved = model.column_emissions(x, params, 2, offset=-60 * 64)
        self.assertEqual(moved[0] - moved[1], plain[0] - plain[1])
        self.assertEqual(moved, [3520, 1792])

    def test_offset_moves_whole_column(self):
        rng = random.Random(11)
        params = params_for(rng, MAX_POS)
        events = events_along(rng, params, 40)
        events[8] = 32767
        debug = {}
        model.align_window(events, params, MAX_POS, -147, -14, -147, debug=debug)
        for t in range(1, 40):
            for j in range(MAX_POS):
                alpha = debug["alpha"][t][j]
                stored = debug["forward_store"][t][j]
                if model.NEG_INF < alpha < 32767 and model.NEG_INF < stored < 32767:
                    expected = debug["emission"][t][j] - debug["forward_offset"][t]
                    self.assertEqual(alpha - stored, expected)

    def test_column_offsets_follow_lag(self):
        rng = random.Random(12)
        params = params_for(rng, 16)
        events = events_along(rng, params, 30)
        debug = {}
        model.align_window(events, params, 16, -147, -14, -147, debug=debug)
        for t in range(30):
            if t >= 4 and t % 4 == 0:
                self.assertEqual(debug["forward_offset"][t], debug["forward_colmax"][t - 4])
            else:
                self.assertEqual(debug["forward_offset"][t], 0)
            n = 29 - t
            if n >= 4 and n % 4 == 0:
                self.assertEqual(debug["backward_offset"][t], debug["backward_colmax"][t + 4])
            else:
                self.assertEqual(debug["backward_offset"][t], 0)


class WindowTest(unittest.TestCase):
    def test_short_window_after_long(self):
        rng = random.Random(21)
        long_bases = [rng.randrange(4) for _ in range(29)]
        short_bases = [rng.randrange(4) for _ in range(29)]
        loads = load_words(long_bases, MAX_POS, rng) + load_words(short_bases, 17, rng)
        header = [(model.WEST_HEADER, 300 | (1536 << 16))]
        long_window = bases_word(80, MAX_POS, long_bases) + event_words([rng.randint(600, 1400) for _ in range(80)])

        # events follow the short window's own levels at 6 raw units per pA
        means = [entry & 0x3FFF for kind, entry in loads[2 * MAX_POS::2]]
        raws = [300 + round(6 * means[t * 17 // 80] / 32) for t in range(80)]
        short_window = bases_word(80, 17, short_bases) + event_words(raws)

        front_end = model.FrontEnd()
        after = list(front_end.run(loads + header + long_window + short_window))[1]
        front_end = model.FrontEnd()
        alone = list(front_end.run(loads + header + short_window))[0]
        self.assertEqual(after.east_halves(), alone.east_halves())

    def test_positions_past_count_ignored(self):
        rng = random.Random(22)
        params = params_for(rng, MAX_POS)
        events = events_along(rng, params[:17], 80)
        debug = {}
        stale = model.align_window(events, params, 17, -147, -14, -147, debug=debug)
        self.assertEqual(stale, model.align_window(events, params[:17], 17, -147, -14, -147))
        for table in ("alpha", "forward_store", "beta"):
            for column in debug[table]:
                self.assertEqual(column[17:], [model.NEG_INF] * (MAX_POS - 17))
        self.assertTrue(all(position < 17 for _, position, _ in stale))

    def test_far_window_stays_off_floor(self):
        rng = random.Random(23)
        params = params_for(rng, MAX_POS)
        top = max(mean + 6 * 32 * 128 / inv_sigma for mean, inv_sigma, _ in params)
        events = [round(top + abs(rng.gauss(0, 32))) for _ in range(80)]
        debug = {}
        results = model.align_window(events, params, MAX_POS, -147, -14, -147, debug=debug)

        self.assertNotIn(model.NEG_INF, debug["forward_colmax"])
        self.assertNotIn(model.NEG_INF, debug["backward_colmax"])
        self.assertTrue(all(value != model.NEG_INF for _, _, value in results))

        # without offsets the forward values would reach the floor
        self.assertLess(sum(max(column) + 71 for column in debug["emission"]), model.NEG_INF)

    def test_results_descend(self):
        rng = random.Random(24)
        params = params_for(rng, 9)
        events = events_along(rng, params, 7)
        results = model.align_window(events, params, 9, -147, -14, -147)
        self.assertEqual([t for t, _, _ in results], list(range(6, -1, -1)))
        self.assertTrue(all(value <= 0 for _, _, value in results))

    def test_single_event(self):
        params = [(2000, 64, -100), (2600, 64, -100), (4000, 64, -100)]
        results = model.align_window([2500], params, 3, -147, -14, -147)
        self.assertEqual(results[0][:2], (0, 1))

    def test_reducer_rules(self):
        forward = [model.NEG_INF] * MAX_POS
        backward = [0] * MAX_POS
        self.assertEqual(model.reduce_column(forward, backward, MAX_POS)[:2], (0, model.NEG_INF))

        forward = [model.NEG_INF] * MAX_POS
        forward[5] = 40
        forward[13] = 40
        position, value, _, _, _ = model.reduce_column(forward, backward, MAX_POS)
        self.assertEqual(position, 5)
        self.assertEqual(value, -model.g(0))

        self.assertEqual(model.la2(None, 7), 7)
        self.assertEqual(model.la2(7, None), 7)
        self.assertIsNone(model.la2(None, None))

    def test_num_pe_slot_mapping(self):
        self.assertEqual(model.NUM_PE, 7)
        self.assertEqual((MAX_POS, model.param_words()), (21, 11))
        self.assertEqual(model.slot_of(6), (0, 6))
        self.assertEqual(model.slot_of(7), (1, 0))
        self.assertEqual(model.slot_of(13), (1, 6))
        self.assertEqual(model.slot_of(14), (2, 0))
        self.assertEqual(model.slot_of(20), (2, 6))
        self.assertEqual(model.slot_of(16, num_pe=8), (2, 0))
        self.assertEqual((model.max_positions(6), model.max_positions(8)), (18, 24))
        self.assertEqual((model.param_words(6), model.param_words(8)), (9, 12))

        # seven leaves, the missing eighth excluded
        rng = random.Random(25)
        params = params_for(rng, 24)
        events = events_along(rng, params, 12)
        debug = {}
        model.align_window(events, params, MAX_POS, -147, -14, -147, debug=debug)
        for t in range(12):
            p = debug["posterior"][t]
            slots = [[None] * model.NUM_PE for _ in range(model.NUM_SLOTS)]
            for j, value in enumerate(p):
                slot, pe = model.slot_of(j)
                slots[slot][pe] = value
            self.assertTrue(all(value is not None for value in p))
            sums = [model.la2(model.la2(model.la2(s[0], s[1]), model.la2(s[2], s[3])),
                              model.la2(model.la2(s[4], s[5]), s[6])) for s in slots]
            self.assertEqual(debug["slot_sums"][t], sums)
            self.assertEqual(debug["log_sum"][t], model.la2(model.la2(sums[2], sums[1]), sums[0]))

        self.assertEqual(len(model.align_window(events, params, 24, -147, -14, -147, num_pe=8)), 12)
        with self.assertRaises(ValueError):
            model.align_window(events, params, MAX_POS + 1, -147, -14, -147)


class FrontEndTest(unittest.TestCase):
    def test_reciprocal_sweep(self):
        for scale in range(65536):
            self.assertEqual(model.reciprocal(scale), (1 << 24) // max(scale, 256), f"scale {scale}")
        picked = {0: 65536, 1: 65536, 255: 65536, 256: 65536, 257: 65280, 65535: 256}
        for scale, expected in picked.items():
            self.assertEqual(model.reciprocal(scale), expected)

    def test_normalize(self):
        self.assertEqual(model.normalize(8, 0, 8192), 32)
        self.assertEqual(model.normalize(0xFFFF, 0, 8192), -4)
        self.assertEqual(model.normalize(32767, -32768, 65536), 32767)
        self.assertEqual(model.normalize(-32768, 32767, 65536), -32768)
        self.assertEqual(model.normalize(1300, 300, model.reciprocal(1280)), 6399)

    def test_kmer_and_cpg(self):
        bases = [model.BASE_CODES[b] for b in "ACGTTTAAAAAAAAAAAAAAAAAAAAAAA"]
        self.assertEqual(model.kmer(bases, 0), 0b000110111111)
        self.assertTrue(model.is_cpg(bases, 0))
        self.assertFalse(model.is_cpg(bases, 2))
        self.assertEqual(model.table_index(bases, 0, 1), 4096 + model.kmer(bases, 0))
        self.assertEqual(model.table_index(bases, 0, 0), model.kmer(bases, 0))

        # a CG pair in the last two bases of the 6-mer counts
        bases = [model.BASE_CODES[b] for b in "AAAACGAAAAAAAAAAAAAAAAAAAAAAA"]
        self.assertTrue(model.is_cpg(bases, 0))
        self.assertFalse(model.is_cpg(bases, 5))

    def test_table_rows_merge(self):
        table = model.SixmerTable()
        table.load(0x1234, 0xAAAA5555)
        table.load(0x1235, 0x12345678)
        table.load(0x1237, 0xFFFFFFFF)
        table.load(0x1234, 0x01020304)
        self.assertEqual(table.lookup(0x1234), 0x01020304)
        self.assertEqual(table.lookup(0x1235), 0x12345678)
        self.assertEqual(table.lookup(0x1237), 0xFFFFFFFF)
        bank, row, _ = table.locate(0x1234)
        self.assertEqual((bank, row), (4, 0x8D))
        with self.assertRaises(model.UndefinedEntry):
            table.lookup(0x1236)

    def test_stream_rules(self):
        rng = random.Random(31)
        bases = [rng.randrange(4) for _ in range(29)]
        loads = load_words(bases, MAX_POS, rng)
        front_end = model.FrontEnd()
        for kind, data in loads:
            front_end.accept(kind, data)

        # dropped windows and clamped counts
        words = bases_word(0, 8, bases)
        words += bases_word(9, 0, bases) + event_words([500] * 9)
        words += bases_word(100, 30, bases) + event_words([500] * 80)
        windows = list(front_end.run(words))
        self.assertEqual(len(windows), 1)
        self.assertEqual((windows[0].n_events, windows[0].n_pos), (80, MAX_POS))
        self.assertEqual(windows[0].events[0], model.normalize(500, 0, 8192))

        # configuration latched at the first bases word
        front_end.configure(-200, -30, -400, 1)
        first, second = bases_word(3, 4, bases)
        front_end.accept(*first)
        front_end.configure(-1, -2, -3, 0)
        front_end.accept(*second)
        window = front_end.accept(*event_words([500, 600, 700])[0])
        self.assertEqual((window.stay, window.step, window.skip, window.methylation), (-200, -30, -400, 1))

        # read header and core reset
        front_end.accept(model.WEST_HEADER, 0x0600_FF9C)
        self.assertEqual((front_end.shift, front_end.recip), (-100, model.reciprocal(0x600)))
        front_end.reset()
        self.assertEqual((front_end.shift, front_end.recip), (0, 8192))
        self.assertEqual((front_end.stay, front_end.step, front_end.skip), (-147, -14, -147))
        self.assertEqual(front_end.table.lookup(model.kmer(bases, 0)), loads[0][1] & 0xFFFFFFFF)

        with self.assertRaises(model.ProtocolError):
            front_end.accept(model.WEST_EVENTS, 0)

    def test_words_out(self):
        self.assertEqual(model.east_half(79, 20, -1), 0x89F4FFFF)
        self.assertEqual(model.east_half(0, 0, model.NEG_INF), 0x80008000)

        window = model.Window([1, -2, 3, 4, 5], [0x11111111, 0x22222222, 0x33333333], [0, 1, 2],
                              [0] * 29, 3, -147, -14, -147, 0)
        words = window.link_words()
        self.assertEqual(len(words), 1 + 11 + 2)
        self.assertEqual(words[0], (model.WIN_HEADER, 5 | (3 << 7) | (0xFF6D << 12) | (0xFFF2 << 28) | (0xFF6D << 44)))
        self.assertEqual(words[1], (model.WIN_PARAMS, 0x2222222211111111))
        self.assertEqual(words[2], (model.WIN_PARAMS, 0x33333333))
        self.assertEqual(words[3:12], [(model.WIN_PARAMS, 0)] * 9)
        self.assertEqual(words[12], (model.WIN_EVENTS, 0x0004_0003_FFFE_0001))
        self.assertEqual(words[13], (model.WIN_EVENTS, 5))

        # a full window leaves the high half of the last parameter word empty
        entries = [0x01000000 + j for j in range(MAX_POS)]
        window = model.Window([7], entries, list(range(MAX_POS)), [0] * 29, MAX_POS, -147, -14, -147, 0)
        params = [data for kind, data in window.link_words() if kind == model.WIN_PARAMS]
        self.assertEqual(len(params), 11)
        self.assertEqual(params[0], 0x0100000101000000)
        self.assertEqual(params[9], 0x0100001301000012)
        self.assertEqual(params[10], 0x01000014)


class CaseFilesTest(unittest.TestCase):
    def test_cases_current(self):
        generator = ROOT / "tests" / "gen_cases.py"
        run = subprocess.run([sys.executable, str(generator), "--check"], capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)

    def test_eco_cases_current(self):
        generator = ROOT / "tests" / "gen_cases.py"
        run = subprocess.run([sys.executable, str(generator), "--eco", "--out", str(ROOT / "tests" / "cases" / "eco"),
                              "--check"], capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)


def read_hex(path):
    lines = path.read_text().split()
    count = int(lines[0], 16)
    return [int(line, 16) for line in lines[1:1 + count]]


def case_window(folder):
    config = [int(value, 16) for value in (folder / "seg0_cfg.hex").read_text().split()]
    front_end = model.FrontEnd()
    front_end.configure(*config)
    words = [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex(folder / "seg0_west.hex")]
    windows = list(front_end.run(words))
    if len(windows) != 1:
        raise AssertionError(f"{folder} holds {len(windows)} windows, one expected")
    return windows[0]


def exact_align(window):
    # forward-backward in floating point on the same emissions and terms, without offsets
    n_pos = window.n_pos
    terms = [term / 64 for term in (window.stay, window.step, window.skip)]
    emissions = [[model.emission(x, *window.params[j]) / 64 for j in range(n_pos)] for x in window.events]

    def log_sum(values):
        values = [value for value in values if value is not None]
        if not values:
            return None
        top = max(values)
        return top + math.log(sum(math.exp(value - top) for value in values))

    def run(columns, direction):
        sums = []
        previous = None
        for column in columns:
            if previous is None:
                pre = [0.0] * n_pos
            else:
                pre = []
                for j in range(n_pos):
                    sources = [(j + direction * k, terms[k]) for k in range(3)]
                    pre.append(log_sum([previous[i] + term for i, term in sources
                                        if 0 <= i < n_pos and previous[i] is not None]))
            sums.append(pre)
            previous = [None if value is None else value + e for value, e in zip(pre, column)]
        return sums

    forward = run(emissions, -1)
    backward = run(emissions[::-1], 1)[::-1]
    results = []
    for t in range(window.n_events - 1, -1, -1):
        p = [f + b + e for f, b, e in zip(forward[t], backward[t], emissions[t])]
        total = log_sum(p)
        best = max(range(n_pos), key=lambda j: (p[j], -j))
        results.append((t, best, 64 * (p[best] - total)))
    return results


def rounding_figures():
    # the rows of the rounding table in tests/cases/README.rst, by their first cell
    text = (ROOT / "tests" / "cases" / "README.rst").read_text()
    section = text.split("\nRounding bias\n", 1)
    if len(section) != 2 or ".. list-table::" not in section[1]:
        raise AssertionError("tests/cases/README.rst has no table under Rounding bias")
    table = section[1][section[1].index(".. list-table::"):]
    table = re.split(r"\n\n(?=\S)", table, 1)[0]
    rows = {}
    for row in re.split(r"\n\s*\* - ", table)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n\s*- ", row)]
        rows[cells[0]] = cells[1:]
    return text, rows


class RoundingCaseTest(unittest.TestCase):
    def setUp(self):
        self.window = case_window(ROOT / "tests" / "cases" / "rounding")
        self.results = {
            "truncated": self.window.align(),
            "rounded": self.window.align(eco=True),
            "exact": exact_align(self.window),
        }

    def test_case_files(self):
        base = read_hex(ROOT / "tests" / "cases" / "rounding" / "seg0_expect.hex")
        eco = read_hex(ROOT / "tests" / "cases" / "eco" / "rounding" / "seg0_expect.hex")
        self.assertEqual(base, self.window.east_halves())
        self.assertEqual(eco, self.window.east_halves(eco=True))
        self.assertEqual(len(set(self.window.entries)), 1)

    def test_figures_in_readme(self):
        text, rows = rounding_figures()
        differ = sum(a != b for a, b in zip(self.results["truncated"], self.results["rounded"]))
        found = re.search(r"different results for (\d+) of the window's (\d+) events", " ".join(text.split()))
        self.assertIsNotNone(found, "tests/cases/README.rst does not give the count of differing results")
        self.assertEqual((int(found[1]), int(found[2])), (differ, self.window.n_events))

        event = 65
        exact = self.results["exact"]
        computed = {
            f"Best position of event {event}": [],
            f"Log posterior of event {event} (1/64 nat)": [],
            "Best positions unlike the exact model's": [],
            "Mean error of the log posterior (1/64 nat)": [],
        }
        for name in ("truncated", "rounded", "exact"):
            results = self.results[name]
            _, position, value = results[self.window.n_events - 1 - event]
            computed[f"Best position of event {event}"].append(position)
            computed[f"Log posterior of event {event} (1/64 nat)"].append(round(value, 2))
            computed["Best positions unlike the exact model's"].append(
                sum(r[1] != e[1] for r, e in zip(results, exact)))
            error = sum(r[2] - e[2] for r, e in zip(results, exact)) / len(results)
            computed["Mean error of the log posterior (1/64 nat)"].append(round(error, 2))

        for label, values in computed.items():
            self.assertIn(label, rows, f"tests/cases/README.rst has no row '{label}'")
            self.assertEqual([float(cell) for cell in rows[label]], [float(value) for value in values], label)

    def test_reducer_truncates_in_eco(self):
        debug = {}
        self.window.align(eco=True, debug=debug)

        def rounding_la2(a, b):
            if a is None or b is None:
                return a if b is None else b
            return max(a, b) + model.g(abs(a - b), eco=True)

        def log_sum(p, add):
            slots = [p[s * model.NUM_PE:(s + 1) * model.NUM_PE] for s in range(model.NUM_SLOTS)]
            sums = [add(add(add(s[0], s[1]), add(s[2], s[3])), add(add(s[4], s[5]), s[6])) for s in slots]
            return add(add(sums[2], sums[1]), sums[0])

        rounded = 0
        for t, p in enumerate(debug["posterior"]):
            self.assertEqual(debug["log_sum"][t], log_sum(p, model.la2))
            rounded += log_sum(p, rounding_la2) != debug["log_sum"][t]
        self.assertGreater(rounded, 0)

    def test_both_passes_round(self):
        base = {}
        eco = {}
        self.window.align(debug=base)
        self.window.align(eco=True, debug=eco)
        self.assertNotEqual(base["forward_store"], eco["forward_store"])
        self.assertNotEqual(base["beta"], eco["beta"])


if __name__ == "__main__":
    unittest.main()
