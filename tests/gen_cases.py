#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import align_model as model

DEFAULT_CONFIG = (model.DEFAULT_STAY, model.DEFAULT_STEP, model.DEFAULT_SKIP, 0)
MAX_POS = model.max_positions()
TABLE_SEED = 7103


def gauss(rng):
    # Box-Muller on rng.random() keeps the cases identical across Python releases
    u1 = 1.0 - rng.random()
    u2 = rng.random()
    return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


class PoreModel:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.entries = []
        for _ in range(4096):
            self.entries.append(self.quantize(60.0 + 70.0 * rng.random(), 1.5 + 1.5 * rng.random()))

        # 5mC levels sit a few pA below the canonical ones
        for index in range(4096):
            level = self.level(index) - 2.0 - 6.0 * rng.random()
            sigma = min(3.0, self.sigma(index) * (1.0 + 0.2 * rng.random()))
            self.entries.append(self.quantize(level, sigma))

    @staticmethod
    def quantize(level, sigma):
        log_term = round(-64.0 * math.log(sigma * math.sqrt(2.0 * math.pi)))
        return model.make_entry(round(32.0 * level), round(128.0 / sigma), log_term)

    def level(self, index):
        return (self.entries[index] & 0x3FFF) / 32.0

    def sigma(self, index):
        return 128.0 / ((self.entries[index] >> 14) & 0xFF)


def entry_level(entry):
    mean, inv_sigma, _ = model.entry_fields(entry)
    return mean / 32.0, 128.0 / inv_sigma


def shifted_entry(entry, delta_pa):
    mean, inv_sigma, log_term = model.entry_fields(entry)
    return model.make_entry(mean + round(32.0 * delta_pa), inv_sigma, log_term)


def random_bases(rng, cpg_sites=0, runs=0):
    bases = [rng.randrange(4) for _ in range(model.NUM_BASES)]

    # homopolymer runs repeat a 6-mer on neighbouring positions, which gives ties and split posteriors
    for _ in range(runs):
        start = rng.randrange(20)
        base = rng.randrange(4)
        for k in range(start, min(model.NUM_BASES, start + rng.randint(6, 9))):
            bases[k] = base

    for _ in range(cpg_sites):
        k = rng.randrange(model.NUM_BASES - 1)
        bases[k] = model.BASE_CODES["C"]
        bases[k + 1] = model.BASE_CODES["G"]
    return bases


def drifting_path(rng, n_events, n_pos, start=0, skip_fraction=0.15):
    path = [start]
    advance = (n_pos - 1 - start) / max(1, n_events - 1) * 1.05
    advance = min(0.9, max(0.05, advance))
    for _ in range(1, n_events):
        position = path[-1]
        if rng.random() < advance:
            position += 2 if rng.random() < skip_fraction else 1
        path.append(min(position, n_pos - 1))
    return path


def split(rng, total, parts, least):
    counts = [least] * parts
    for _ in range(total - least * parts):
        counts[rng.randrange(parts)] += 1
    return counts


def wrap_path(rng, n_events):
    # dwell on 5 to 8, skip over 9 and 11, dwell on 12 to 15
    path = []
    for position, count in zip((5, 6, 7, 8), split(rng, 36, 4, 4)):
        path += [position] * count
    path += [10]
    for position, count in zip((12, 13, 14, 15), split(rng, 36, 4, 4)):
        path += [position] * count
    tail = n_events - len(path)
    path += [16] * (tail // 2) + [17] * (tail - tail // 2)
    return path


class Segment:
    def __init__(self, config):
        self.config = config
        self.words = []


class Case:
    def __init__(self, name, seed, pore):
        self.name = name
        self.rng = random.Random(seed)
        self.pore = pore
        self.segments = []
        self.table = {}
        self.shift = 0
        self.scale = model.DEFAULT_SCALE
        self.notes = {}

    def segment(self, config=DEFAULT_CONFIG):
        segment = Segment(config)
        self.segments.append(segment)
        return segment

    def header(self, segment, shift=None, scale=None):
        if shift is None:
            shift = self.rng.randint(150, 600) * (1 if self.rng.random() < 0.7 else -1)
        if scale is None:
            scale = self.rng.randint(5 * 256, 7 * 256)
        self.shift = shift
        self.scale = scale
        segment.words.append((model.WEST_HEADER, (shift & 0xFFFF) | (scale << 16)))

    def load(self, segment, index, entry=None):
        if entry is None:
            entry = self.pore.entries[index]
        self.table[index] = entry
        segment.words.append((model.WEST_TABLE, (index << 32) | entry))

    def preload(self, segment, bases, n_pos, methylation):
        # both variants of every CpG position so a wrong model choice reads a defined but wrong entry
        for j in range(n_pos):
            canonical = model.kmer(bases, j)
            indices = [canonical]
            if model.is_cpg(bases, j):
                indices.append(canonical + 4096)
            for index in indices:
                if index not in self.table:
                    self.load(segment, index)

    def raw(self, level_pa):
        scale = max(self.scale, model.MIN_SCALE)
        value = round(level_pa * scale / 256.0) + self.shift
        return max(-32768, min(32767, value))

    def levels(self, bases, n_pos, path, methylation, noise):
        result = []
        for position in path:
            index = model.table_index(bases, min(position, n_pos - 1), methylation)
            level, sigma = entry_level(self.table[index])
            result.append(level + noise * sigma * gauss(self.rng))
        return result

    def window(self, segment, n_events, n_pos, bases=None, path=None, noise=1.0, levels=None,
               raws=None, events_field=None, pos_field=None):
        methylation = segment.config[3] & 1
        if bases is None:
            bases = random_bases(self.rng)
        if n_events and n_pos:
            self.preload(segment, bases, n_pos, methylation)
        if raws is None:
            if levels is None and not (n_events and n_pos):
                levels = [60.0 + 70.0 * self.rng.random() for _ in range(n_events)]
            if levels is None:
                if path is None:
                    path = drifting_path(self.rng, n_events, max(n_pos, 1))
                levels = self.levels(bases, max(n_pos, 1), path, methylation, noise)
            raws = [self.raw(level) for level in levels]

        events_field = n_events if events_field is None else events_field
        pos_field = n_pos if pos_field is None else pos_field
        first = events_field | (pos_field << 7)
        for k in range(26):
            first |= bases[k] << (12 + 2 * k)
        second = bases[26] | (bases[27] << 2) | (bases[28] << 4)
        segment.words.append((model.WEST_BASES, first))
        segment.words.append((model.WEST_BASES, second))

        for k in range(0, n_events, 4):
            data = 0
            for i, raw in enumerate(raws[k:k + 4]):
                data |= (raw & 0xFFFF) << (16 * i)
            segment.words.append((model.WEST_EVENTS, data))
        return bases, raws


# cases

def build_workload(pore, eco):
    case = Case("workload", 101, pore)
    segment = case.segment()
    windows = [random_bases(case.rng, cpg_sites=k % 3, runs=2 * (k % 2)) for k in range(16)]
    for bases in windows:
        case.preload(segment, bases, MAX_POS, 0)
    case.header(segment)
    for bases in windows:
        case.window(segment, 80, MAX_POS, bases=bases, noise=1.2)

    repeat = case.segment(segment.config)
    repeat.words = list(segment.words)
    return case


def build_short(pore, eco):
    case = Case("short", 202, pore)
    segment = case.segment()
    case.header(segment)

    case.window(segment, 80, MAX_POS, bases=random_bases(case.rng, runs=2))
    case.window(segment, 1, 1)
    case.window(segment, 2, 2)
    case.window(segment, 3, 3)
    case.window(segment, 0, 8)
    case.window(segment, 80, 17)
    case.window(segment, 4, 7)
    case.window(segment, 5, 8)
    case.window(segment, 7, 14, bases=random_bases(case.rng, runs=1))

    case.window(segment, 33, 0)

    bases = random_bases(case.rng)
    case.preload(segment, bases, MAX_POS, 0)
    path = drifting_path(case.rng, 80, MAX_POS)
    levels = case.levels(bases, MAX_POS, path, 0, 1.0)
    case.window(segment, 80, MAX_POS, bases=bases, levels=levels, events_field=100, pos_field=30)

    # two events far outside the 16-bit normalized range
    bases = random_bases(case.rng)
    case.preload(segment, bases, 17, 0)
    levels = case.levels(bases, 17, drifting_path(case.rng, 33, 17), 0, 1.0)
    raws = [case.raw(level) for level in levels]
    raws[5] = 32767
    raws[20] = -32768
    case.window(segment, 33, 17, bases=bases, raws=raws)

    # a scale below the minimum is taken as 256
    case.header(segment, shift=-40, scale=0)
    case.window(segment, 7, MAX_POS)
    case.window(segment, 5, 1)
    case.window(segment, 80, 17, bases=random_bases(case.rng, runs=2))
    return case


def build_tables(pore, eco):
    case = Case("tables", 303, pore)
    segment = case.segment()
    case.header(segment)

    first = random_bases(case.rng, cpg_sites=2)
    _, raws = case.window(segment, 40, 16, bases=first)
    original = {}

    # moved levels on positions 3 to 5, plus a row neighbour the window does not use
    used = {model.kmer(first, j) for j in range(16)}
    for j in (3, 4, 5):
        index = model.kmer(first, j)
        if index not in original:
            original[index] = case.table[index]
            case.load(segment, index, shifted_entry(case.table[index], 12.0))
    anchor = model.kmer(first, 8)
    for neighbour in ((anchor & ~3) | column for column in range(4)):
        if neighbour not in used and neighbour not in case.table:
            case.load(segment, neighbour)
            break
    case.window(segment, 40, 16, bases=first, raws=raws)

    # loads directly behind the last event word, used by the next window
    second = random_bases(case.rng)
    case.preload(segment, second, 16, 0)
    for j in (0, 7, 15):
        index = model.kmer(second, j)
        case.load(segment, index, shifted_entry(case.table[index], -9.0))
    case.window(segment, 40, 16, bases=second)

    for index, entry in original.items():
        case.load(segment, index, entry)
    case.window(segment, 40, 16, bases=first, raws=raws)

    segment = case.segment((model.DEFAULT_STAY, model.DEFAULT_STEP, model.DEFAULT_SKIP, 1))
    case.header(segment)
    methylated = [random_bases(case.rng, cpg_sites=3) for _ in range(4)]
    for bases in methylated[:3]:
        case.window(segment, 40, 16, bases=bases)
    last = methylated[3]
    case.preload(segment, last, 16, 1)
    for j in range(16):
        index = model.table_index(last, j, 1)
        if index >= 4096:
            case.load(segment, index, shifted_entry(case.table[index], -7.0))
            break
    case.window(segment, 40, 16, bases=last)
    return case


def build_dr01(pore, eco):
    case = Case("dr01", 404, pore)
    segment = case.segment()
    case.header(segment)
    for _ in range(4):
        case.window(segment, 80, MAX_POS, path=wrap_path(case.rng, 80), noise=0.8)
    return case


def build_dr06(pore, eco):
    case = Case("dr06", 505, pore)
    segment = case.segment()
    case.header(segment)
    for k in range(4):
        bases = random_bases(case.rng)
        case.preload(segment, bases, MAX_POS, 0)
        spans = [entry_level(case.table[model.kmer(bases, j)]) for j in range(MAX_POS)]
        if k % 2 == 0:
            edge = max(level + 6.0 * sigma for level, sigma in spans)
            levels = [edge + abs(gauss(case.rng)) for _ in range(80)]
        else:
            edge = min(level - 6.0 * sigma for level, sigma in spans)
            levels = [edge - abs(gauss(case.rng)) for _ in range(80)]
        case.window(segment, 80, MAX_POS, bases=bases, levels=levels)
    return case


def build_config(pore, eco):
    case = Case("config", 606, pore)
    segment = case.segment()
    case.header(segment)
    for _ in range(4):
        case.window(segment, 60, MAX_POS, bases=random_bases(case.rng, cpg_sites=2))

    segment = case.segment((-200, -30, -400, 1))
    case.header(segment)
    for _ in range(4):
        case.window(segment, 60, MAX_POS, bases=random_bases(case.rng, cpg_sites=2))
    return case


REDUCER_DISTANCE = 342
NODE_DISTANCE = 284


def chained_distances(window, eco=False):
    # d1, d2 and d2 + c1 of every recurrence cell, by pass and PE
    debug = {}
    window.align(eco, debug=debug)
    terms = (window.stay, window.step, window.skip)
    width = model.max_positions(window.num_pe)
    distances = {}
    passes = (("forward", debug["alpha"], -1), ("backward", debug["beta"][::-1], 1))
    for name, columns, direction in passes:
        for previous in columns[:-1]:
            for j in range(window.n_pos):
                sources = [j + direction * k for k in range(3)]
                q = [previous[i] if 0 <= i < width else model.NEG_INF for i in sources]
                if all(value == model.NEG_INF for value in q):
                    continue
                sums = [model.NEG_SUM if value == model.NEG_INF else value + term for value, term in zip(q, terms)]
                v0, v1, v2 = sorted(sums, reverse=True)
                cell = (v0 - v1, v0 - v2, v0 - v2 + model.g(v0 - v1, eco))
                distances.setdefault((name, j % window.num_pe), []).append(cell)
    return distances


def reducer_pair_hits(window, distance, eco=False):
    # columns where PE 0 of a slot leads PE 1 by exactly the distance and an error
    # of one in that pair's correction would move the column's log-sum
    debug = {}
    window.align(eco, debug=debug)
    num_pe = window.num_pe
    hits = []
    for t, p in enumerate(debug["posterior"]):
        for s in range(model.NUM_SLOTS):
            first, second = p[s * num_pe], p[s * num_pe + 1]
            if first is None or second is None or first - second != distance:
                continue
            slot_sums = []
            for k in range(model.NUM_SLOTS):
                values = p[k * num_pe:(k + 1) * num_pe]
                pairs = [model.la2(*values[i:i + 2]) if i + 1 < num_pe else values[i] for i in range(0, num_pe, 2)]
                if k == s:
                    pairs[0] += 1
                slot_sums.append(model.tree_sum(pairs))
            total = slot_sums[-1]
            for k in range(model.NUM_SLOTS - 2, -1, -1):
                total = model.la2(total, slot_sums[k])
            if total != debug["log_sum"][t]:
                hits.append((t, s))
    return hits


def pair_window(case, config, eco):
    # a drifting window with one reducer pair exactly REDUCER_DISTANCE apart
    recip = model.reciprocal(case.scale)
    for _ in range(2000):
        bases = random_bases(case.rng)
        indices = [model.kmer(bases, j) for j in range(MAX_POS)]
        entries = [case.pore.entries[index] for index in indices]
        path = drifting_path(case.rng, 80, MAX_POS)
        levels = []
        for position in path:
            level, sigma = entry_level(entries[position])
            levels.append(level + sigma * gauss(case.rng))
        raws = [case.raw(level) for level in levels]
        events = [model.normalize(raw, case.shift, recip) for raw in raws]
        window = model.Window(events, entries, indices, bases, MAX_POS, *config[:3], 0)
        if reducer_pair_hits(window, REDUCER_DISTANCE, eco):
            return bases, raws
    raise SystemExit("gen_cases: no window puts a reducer pair at the chosen distance")


def slot_node_hits(p, num_pe, distance):
    # slots where la2(p4, p5) leads p6 by exactly the distance and a correction one
    # short in that node would move the column's log-sum
    def total(slot, shift):
        sums = []
        for s in range(model.NUM_SLOTS):
            values = p[s * num_pe:(s + 1) * num_pe]
            low = model.la2(model.la2(values[0], values[1]), model.la2(values[2], values[3]))
            high = model.la2(values[4], values[5])
            node = model.la2(high, values[6])
            if s == slot:
                node += shift
            sums.append(model.la2(low, node))
        result = sums[-1]
        for s in range(model.NUM_SLOTS - 2, -1, -1):
            result = model.la2(result, sums[s])
        return result

    hits = []
    for s in range(model.NUM_SLOTS):
        high = model.la2(p[s * num_pe + 4], p[s * num_pe + 5])
        last = p[s * num_pe + 6]
        if high is not None and last is not None and high - last == distance and total(s, -1) != total(s, 0):
            hits.append(s)
    return hits


def backward_sums(window, debug, t, eco):
    # backward sums before the emission of column t, None where every predecessor is NEG_INF
    terms = (window.stay, window.step, window.skip)
    width = model.max_positions(window.num_pe)
    sums = []
    for j in range(window.n_pos):
        if t == window.n_events - 1:
            sums.append(0)
            continue
        q = [debug["beta"][t + 1][j + k] if j + k < width else model.NEG_INF for k in range(3)]
        if all(value == model.NEG_INF for value in q):
            sums.append(None)
            continue
        sums.append(model.log_add3(*[model.NEG_SUM if value == model.NEG_INF else value + term
                                     for value, term in zip(q, terms)], eco=eco))
    return sums


def node_window(case, config, eco):
    # a drifting window with one event moved so that a level-two reducer node of PEs 4, 5
    # against PE 6 is exactly NODE_DISTANCE apart. Column t's forward sums and backward sums
    # do not depend on event t, so only that column's emissions need to be recomputed.
    recip = model.reciprocal(case.scale)
    num_pe = model.NUM_PE
    for _ in range(200):
        bases = random_bases(case.rng)
        indices = [model.kmer(bases, j) for j in range(MAX_POS)]
        entries = [case.pore.entries[index] for index in indices]
        levels = []
        for position in drifting_path(case.rng, 80, MAX_POS):
            level, sigma = entry_level(entries[position])
            levels.append(level + sigma * gauss(case.rng))
        raws = [case.raw(level) for level in levels]
        events = [model.normalize(raw, case.shift, recip) for raw in raws]
        window = model.Window(events, entries, indices, bases, MAX_POS, *config[:3], 0)
        debug = {}
        window.align(eco, debug=debug)
        params = window.params
        for t in range(window.n_events):
            sums = backward_sums(window, debug, t, eco)
            forward = debug["forward_store"][t]
            offset = debug["backward_offset"][t]
            for raw in range(raws[t] - 120, raws[t] + 121):
                x = model.normalize(raw, case.shift, recip)
                p = [None] * MAX_POS
                for j in range(MAX_POS):
                    if sums[j] is not None and forward[j] != model.NEG_INF:
                        beta = model.sat16(sums[j] + model.emission(x, *params[j]) - offset)
                        if beta != model.NEG_INF:
                            p[j] = forward[j] + beta
                if slot_node_hits(p, num_pe, NODE_DISTANCE):
                    raws[t] = raw
                    return bases, raws
    raise SystemExit("gen_cases: no window puts a reducer node at the chosen distance")


def node_distance_hits(window, eco=False):
    debug = {}
    window.align(eco, debug=debug)
    return [t for t, p in enumerate(debug["posterior"]) if slot_node_hits(p, window.num_pe, NODE_DISTANCE)]


def pe_sums(window, pe, eco=False):
    # stay, step and skip sums of one PE's cells after the first column, both passes
    debug = {}
    window.align(eco, debug=debug)
    terms = (window.stay, window.step, window.skip)
    width = model.max_positions(window.num_pe)
    cells = []
    for columns, direction in ((debug["alpha"], -1), (debug["beta"][::-1], 1)):
        for previous in columns[:-1]:
            for j in range(pe, window.n_pos, window.num_pe):
                q = [previous[j + direction * k] if 0 <= j + direction * k < width else model.NEG_INF for k in range(3)]
                if all(value == model.NEG_INF for value in q):
                    continue
                cells.append([model.NEG_SUM if value == model.NEG_INF else value + term for value, term in zip(q, terms)])
    return cells


def skip_lead_distances(window, eco=False):
    # distances from a leading skip sum to the stay and step sums on PE 6, both passes
    leads = set()
    for cells in pe_sums(window, window.num_pe - 1, eco):
        stay, step, skip = cells
        if skip > stay and skip > step:
            if skip - stay < 512:
                leads.add("stay")
            if skip - step < 512:
                leads.add("step")
    return leads


def build_logadd(pore, eco):
    case = Case("logadd", 707, pore)

    # a homopolymer gives every position the same entry, so equal terms give three equal
    # predecessor sums, and both settings put d2 + c1 between 32 and 95. Every position
    # counts in the results, and a lane loads each window after the first of a segment
    # while the one before runs, so parameters written to the wrong set show.
    segment = case.segment((-100, -100, -100, 0))
    case.header(segment)
    for k in range(3 * model.NUM_LANES):
        case.window(segment, 40, MAX_POS, bases=[(k + k // model.NUM_LANES) % 4] * model.NUM_BASES)

    segment = case.segment((-60, -30, -60, 0))
    case.header(segment)
    for k in range(model.NUM_LANES):
        case.window(segment, 40, MAX_POS, bases=[(k + 3) % 4] * model.NUM_BASES)
    # searched on the revision's own sums, since rounding moves the reducer's inputs
    bases, raws = pair_window(case, segment.config, eco)
    for _ in range(model.NUM_LANES):
        case.window(segment, 80, MAX_POS, bases=bases, raws=raws)

    # skip the largest term, so that the skip sum often leads on PE 6
    segment = case.segment((-100, -100, -40, 0))
    case.header(segment)
    for k in range(model.NUM_LANES):
        case.window(segment, 40, MAX_POS, bases=[(k + 1) % 4] * model.NUM_BASES)
    bases, raws = node_window(case, segment.config, eco)
    case.window(segment, 80, MAX_POS, bases=bases, raws=raws)
    return case


# what-if alignment

def realign(window, cell=None, maximum=None, eco=False):
    # the window's results with some cells' sums before the emission, or the column
    # maximum, found another way. cell(j, q, terms, eco) gives a sum or None for the usual one,
    # and maximum(column, n_pos) the value that the offset four columns later takes.
    terms = (window.stay, window.step, window.skip)
    n_pos = window.n_pos
    width = model.max_positions(window.num_pe)
    raw = [[model.emission(x, *window.params[j]) for j in range(n_pos)] for x in window.events]
    passes = []
    for direction, columns in ((-1, raw), (1, raw[::-1])):
        outputs = []
        stored = []
        colmax = []
        previous = None
        for n, raw_column in enumerate(columns):
            offset = model.column_offset(n, colmax)
            out_column = [model.NEG_INF] * width
            pre_column = [model.NEG_INF] * width
            for j in range(n_pos):
                if previous is None:
                    pre = 0
                else:
                    q = [previous[i] if 0 <= i < n_pos else model.NEG_INF for i in (j + direction * k for k in range(3))]
                    pre = cell(j, q, terms, eco) if cell else None
                    if pre is None:
                        if all(value == model.NEG_INF for value in q):
                            continue
                        pre = model.log_add3(*[model.NEG_SUM if value == model.NEG_INF else value + term
                                               for value, term in zip(q, terms)], eco=eco)
                pre_column[j] = model.sat16(pre)
                out_column[j] = model.sat16(pre + raw_column[j] - offset)
            outputs.append(out_column)
            stored.append(pre_column)
            colmax.append(maximum(out_column, n_pos) if maximum else max(out_column[:n_pos]))
            previous = out_column
        passes.append((outputs, stored))

    (_, stored), (backward, _) = passes
    beta = backward[::-1]
    results = []
    for t in range(window.n_events - 1, -1, -1):
        position, log_posterior, *_ = model.reduce_column(stored[t], beta[t], n_pos, window.num_pe)
        results.append((t, position, log_posterior))
    return results


def chained_for_all_infinite(j, q, terms, eco):
    # PE 1 takes the chained form where every predecessor is NEG_INF
    if j % model.NUM_PE == 1 and all(value == model.NEG_INF for value in q):
        return model.log_add3(model.NEG_SUM, model.NEG_SUM, model.NEG_SUM, eco)
    return None


def stay_floor_on_top(j, q, terms, eco):
    # PE 1 sorts a NEG_INF stay predecessor above finite step and skip ones
    if j % model.NUM_PE == 1 and q[0] == model.NEG_INF and model.NEG_INF not in q[1:]:
        return model.NEG_SUM
    return None


def unsigned_last_pe(column, n_pos):
    # PE 6 of each slot compared with PEs 4 and 5 without its sign
    num_pe = model.NUM_PE
    values = [column[j] if j < n_pos else model.NEG_INF for j in range(len(column))]
    best = None
    for s in range(model.NUM_SLOTS):
        slot = values[s * num_pe:(s + 1) * num_pe]
        high = max(slot[4], slot[5])
        if (slot[6] & 0x7FFF) > high:
            high = slot[6]
        slot_best = max(max(slot[:4]), high)
        best = slot_best if best is None else max(best, slot_best)
    return best


SATURATION_CHECKS = {
    "all predecessors at NEG_INF on PE 1": {"cell": chained_for_all_infinite},
    "a NEG_INF stay predecessor on PE 1": {"cell": stay_floor_on_top},
    "the sign of PE 6 in the column maximum": {"maximum": unsigned_last_pe},
}


def saturation_hits(window, eco=False):
    results = window.align(eco)
    return {name: realign(window, eco=eco, **change) != results for name, change in SATURATION_CHECKS.items()}


def sharp_entry_window(case, entry, terms, eco):
    # A homopolymer of one entry with a high log term. Strong negative terms take a pass to
    # the floor within a few columns, and the offset four columns on is then large enough to
    # lift the chained form of all-NEG_INF predecessors above -32768.
    mean, inv_sigma, _ = model.entry_fields(entry)
    recip = model.reciprocal(case.scale)
    bases = [0] * model.NUM_BASES
    for _ in range(2000):
        n_events = case.rng.randint(9, 16)
        levels = []
        for _ in range(n_events):
            kind = case.rng.random()
            distance = 0.0 if kind < 0.6 else 20.0 if kind < 0.8 else 4.0 * case.rng.random()
            levels.append(mean / 32.0 + distance)
        raws = [case.raw(level) for level in levels]
        events = [model.normalize(raw, case.shift, recip) for raw in raws]
        window = model.Window(events, [entry] * MAX_POS, [0] * MAX_POS, bases, MAX_POS, *terms, 0)
        if saturation_hits(window, eco)["all predecessors at NEG_INF on PE 1"]:
            return bases, raws
    raise SystemExit("gen_cases: no window lifts a PE 1 position off the floor")


def floor_windows(case, terms, count, eco):
    # drifting windows under strong negative terms, which bring positions to NEG_INF
    # beside finite ones and put column maxima at every PE
    recip = model.reciprocal(case.scale)
    wanted = {"a NEG_INF stay predecessor on PE 1", "the sign of PE 6 in the column maximum"}
    chosen = []
    for _ in range(400):
        n_pos = case.rng.choice((MAX_POS, MAX_POS - 1, MAX_POS - 2, 13, 12))
        n_events = case.rng.choice((20, 40, 80))
        bases = random_bases(case.rng)
        indices = [model.kmer(bases, j) for j in range(n_pos)]
        entries = [case.pore.entries[index] for index in indices]
        levels = []
        for position in drifting_path(case.rng, n_events, n_pos):
            level, sigma = entry_level(entries[position])
            levels.append(level + 2.0 * sigma * gauss(case.rng))
        raws = [case.raw(level) for level in levels]
        events = [model.normalize(raw, case.shift, recip) for raw in raws]
        window = model.Window(events, entries, indices, bases, n_pos, *terms, 0)
        hits = {name for name, hit in saturation_hits(window, eco).items() if hit}
        if hits & wanted or len(chosen) < count - len(wanted):
            chosen.append((bases, n_events, n_pos, raws))
            wanted -= hits
        if not wanted and len(chosen) >= count:
            return chosen
    raise SystemExit("gen_cases: floor windows miss " + ", ".join(sorted(wanted)))


def build_saturation(pore, eco):
    case = Case("saturation", 808, pore)

    segment = case.segment((-4000, -4000, -4000, 0))
    case.header(segment)
    for bases, n_events, n_pos, raws in floor_windows(case, segment.config[:3], 2 * model.NUM_LANES, eco):
        case.window(segment, n_events, n_pos, bases=bases, raws=raws)

    # a log term of 480 lets a matching event give a positive emission
    segment = case.segment((-8000, -8000, -8000, 0))
    case.header(segment)
    entry = model.make_entry(3200, 64, 480)
    case.load(segment, 0, entry)
    bases, raws = sharp_entry_window(case, entry, segment.config[:3], eco)
    case.window(segment, len(raws), MAX_POS, bases=bases, raws=raws)
    return case


def build_rounding(pore, eco):
    # A homopolymer gives every position of a column the same emission, so the results
    # follow the recurrence alone, and the bias of a truncated correction adds up along
    # the window instead of being hidden by the emissions.
    case = Case("rounding", 909, pore)
    segment = case.segment()
    case.header(segment)
    case.window(segment, 80, MAX_POS, bases=[0] * model.NUM_BASES)
    return case


BUILDERS = (build_workload, build_short, build_tables, build_dr01, build_dr06, build_config, build_logadd,
            build_saturation, build_rounding)


# expected results

def run_model(case, reset_between):
    front_end = model.FrontEnd()
    expected = []
    for number, segment in enumerate(case.segments):
        if reset_between and number:
            front_end.reset()
        front_end.configure(*segment.config)
        windows = list(front_end.run(segment.words))
        expected.append(windows)
    return expected


def check(condition, message):
    if not condition:
        raise SystemExit(f"gen_cases: {message}")


def check_case(case, windows, eco):
    flat = [window for segment in windows for window in segment]

    if case.name == "workload":
        check(len(windows[0]) == 16, "workload needs 16 windows")
        check(all(w.n_events == 80 and w.n_pos == MAX_POS for w in flat), f"workload windows must be 80 x {MAX_POS}")
        check(len({tuple(w.indices) for w in windows[0]}) == 16, "workload windows must differ")

    if case.name == "short":
        shapes = [(w.n_events, w.n_pos) for w in flat]
        check((80, MAX_POS) == shapes[0] and (80, 17) == shapes[4],
              f"short needs a 17-position window on lane 0 after a {MAX_POS}-position one")
        check({1, 2, 3, 4, 5, 7, 33, 80} <= {s[0] for s in shapes}, "short misses an event count")
        check({1, 2, 3, 7, 8, 14, 17, MAX_POS} <= {s[1] for s in shapes}, "short misses a position count")
        check(len(shapes) == 13, f"short gives {len(shapes)} windows, 13 expected")

    if case.name == "tables":
        first, moved, second, restored = windows[0]
        check(first.east_halves(eco) != moved.east_halves(eco), "moved table entries leave the results unchanged")
        check(first.east_halves(eco) == restored.east_halves(eco), "restored entries do not restore the results")
        check(all(any(i >= 4096 for i in w.indices) for w in windows[1]), "methylation segment misses 5mC entries")

    if case.name == "config":
        for window in windows[1]:
            check(window.methylation == 1 and (window.stay, window.step, window.skip) == (-200, -30, -400),
                  "second configuration not latched")
            check(any(i >= 4096 for i in window.indices), "config segment 1 misses 5mC entries")

    if case.name == "dr01":
        positions = [position for w in flat for _, position, _ in w.align(eco)]
        inside = sum(1 for p in positions if 5 <= p <= 8 or 12 <= p <= 15)
        check(inside >= 0.7 * len(positions), "dr01 paths do not stay on the wrap positions")
        wrap = {position for k in (1, 2) for position in (k * model.NUM_PE - 1, k * model.NUM_PE)}
        check(wrap <= set(positions), "dr01 misses a wrap position")

    if case.name == "dr06":
        for window in flat:
            debug = {}
            results = window.align(eco, debug=debug)
            check(model.NEG_INF not in debug["forward_colmax"] + debug["backward_colmax"], "dr06 column maximum at NEG_INF")
            check(all(value != model.NEG_INF for _, _, value in results), "dr06 result at NEG_INF")

            # without column offsets the forward values would reach the floor
            bound = 0
            for column in debug["emission"]:
                bound += max(column) + 71
            check(bound < model.NEG_INF, "dr06 window is not far enough from the model")

    if case.name == "logadd":
        lanes = model.NUM_LANES
        homopolymers = windows[0] + windows[1][:lanes]
        paired = windows[1][lanes:]
        for number, window in enumerate(homopolymers):
            segment = 0 if number < 3 * lanes else 1
            check(len(set(window.entries)) == 1, "logadd homopolymer window has more than one entry")
            for key, cells in sorted(chained_distances(window, eco).items()):
                chained = [distance for _, _, distance in cells]
                check(any(32 <= d < 64 for d in chained) and any(64 <= d < 96 for d in chained),
                      f"logadd segment {segment} misses d2 + c1 from 32 to 95 in the {key[0]} pass of PE {key[1]}")
                if segment == 0:
                    check(any(d1 == d2 == 0 for d1, d2, _ in cells),
                          f"logadd segment 0 has no three equal sums in the {key[0]} pass of PE {key[1]}")
        check(len(paired) == lanes and len({tuple(w.events) for w in paired}) == 1,
              "logadd pair window must run once on every lane")
        for lane in range(lanes):
            run = homopolymers[lane::lanes] + [paired[lane]]
            check(all(a.entries[0] != b.entries[0] for a, b in zip(run, run[1:])),
                  f"logadd lane {lane} runs two windows in a row with the same entries")
        check(reducer_pair_hits(paired[0], REDUCER_DISTANCE, eco) != [],
              f"logadd has no reducer pair {REDUCER_DISTANCE} apart that moves the log-sum")
        leads = set()
        for window in windows[2][:lanes]:
            leads |= skip_lead_distances(window, eco)
        check(leads == {"stay", "step"}, "logadd segment 2 misses a leading skip sum on PE 6 near the stay and step sums")
        check(node_distance_hits(windows[2][lanes], eco) != [],
              f"logadd has no reducer node {NODE_DISTANCE} apart that moves the log-sum")

    if case.name == "saturation":
        hits = {name for window in flat for name, hit in saturation_hits(window, eco).items() if hit}
        for name in SATURATION_CHECKS:
            check(name in hits, f"saturation has no window whose results depend on {name}")

    if case.name == "rounding":
        check(len(flat) == 1 and (flat[0].n_events, flat[0].n_pos) == (80, MAX_POS),
              f"rounding needs one window of 80 events and {MAX_POS} positions")
        check(len(set(flat[0].entries)) == 1, "rounding window has more than one entry")
        check(flat[0].align() != flat[0].align(eco=True), "rounding gives the same results in both revisions")


# east trace of the eco revision

BASE_TRACE = ROOT / "tests" / "cases" / "east_trace.txt"


def eco_trace(windows):
    # the base recording's cycles, lanes and events with the rounding model's results
    queues = [[] for _ in range(model.NUM_LANES)]
    for number, window in enumerate(windows):
        lane = number % model.NUM_LANES
        for base, rounded in zip(window.east_halves(), window.east_halves(eco=True)):
            queues[lane].append((base | (lane << 28), rounded | (lane << 28)))

    name = os.path.relpath(BASE_TRACE, ROOT)
    lines = []
    for number, line in enumerate(BASE_TRACE.read_text().splitlines(), 1):
        where = f"{name}:{number}"
        fields = line.split()
        check(len(fields) == 3, f"{where}: expected 'cycle east_valid east_data_hex', got {line!r}")
        cycle, valid, data = int(fields[0]), int(fields[1]), int(fields[2], 16)
        halves = [data & 0xFFFFFFFF, data >> 32]
        for k, half in enumerate(halves):
            if not half >> 31:
                continue
            lane = (half >> 28) & 3
            check(queues[lane], f"{where}: lane {lane} has more results than the workload")
            base, rounded = queues[lane].pop(0)
            check(half == base, f"{where}: {half:08x} recorded where the base model gives {base:08x}")
            halves[k] = rounded
        lines.append(f"{cycle} {valid} {(halves[1] << 32) | halves[0]:016x}")
    check(not any(queues), f"{name} ends before the workload's last result")
    return "\n".join(lines) + "\n"


# files

def render(case, eco):
    with_reset = run_model(case, True)
    windows = run_model(case, False)
    for plain, reset in zip(windows, with_reset):
        check(model.expected_east(plain) == model.expected_east(reset),
              f"{case.name} depends on a reset between segments")
    check_case(case, windows, eco)

    files = {}
    for k, (segment, segment_windows) in enumerate(zip(case.segments, windows)):
        files[f"seg{k}_cfg.hex"] = "".join(f"{value & 0xFFFF:04x}\n" for value in segment.config)
        lines = [f"{len(segment.words):08x}"]
        lines += [f"{(kind << 64) | data:017x}" for kind, data in segment.words]
        files[f"seg{k}_west.hex"] = "\n".join(lines) + "\n"
        halves = model.expected_east(segment_windows, eco)
        lines = [f"{len(halves):08x}"] + [f"{half:08x}" for half in halves]
        files[f"seg{k}_expect.hex"] = "\n".join(lines) + "\n"
    return files, windows


def main():
    parser = argparse.ArgumentParser(description="Generate the cluster test cases from the reference model.")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    parser.add_argument("--eco", action="store_true", help="expect the rounding correction of the ECO revision")
    args = parser.parse_args()
    base = ROOT / "tests" / "cases"
    if args.eco and (args.out is None or args.out.resolve() == base.resolve()):
        parser.error("--eco needs --out other than tests/cases, so that the base revision's cases are kept")
    out = args.out or base

    pore = PoreModel(TABLE_SEED)
    stale = []
    for builder in BUILDERS:
        case = builder(pore, args.eco)
        files, windows = render(case, args.eco)
        folder = out / case.name

        # the eco trace sits beside the case folders, as the recorded one does
        if args.eco and case.name == "workload":
            trace = out / "east_trace.txt"
            text = eco_trace(windows[0])
            if args.check:
                if not trace.is_file() or trace.read_text() != text:
                    stale.append(str(trace))
            else:
                out.mkdir(parents=True, exist_ok=True)
                trace.write_text(text)

        if args.check:
            on_disk = {path.name for path in folder.glob("seg*.hex")} if folder.is_dir() else set()
            for name, text in files.items():
                path = folder / name
                if not path.is_file() or path.read_text() != text:
                    stale.append(str(path))
            stale += [str(folder / name) for name in sorted(on_disk - set(files))]
        else:
            folder.mkdir(parents=True, exist_ok=True)
            # remove old segment files only, because tests/cases also holds the recorded east trace
            for path in folder.glob("seg*.hex"):
                path.unlink()
            for name, text in files.items():
                (folder / name).write_text(text)

        counts = ", ".join(f"seg{k} {len(segment.words)} words {sum(w.n_events for w in ws)} results"
                           for k, (segment, ws) in enumerate(zip(case.segments, windows)))
        print(f"{case.name}: {counts}")

    if stale:
        print("out of date:\n  " + "\n  ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
