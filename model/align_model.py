from dataclasses import dataclass

NUM_PE = 7
NUM_SLOTS = 3
NUM_LANES = 4
MAX_EVENTS = 80
NEG_INF = -32768
NEG_SUM = -65536
EMIT_FLOOR = -2048
RENORM_PERIOD = 4
RENORM_LAG = 4
DEFAULT_STAY = -147
DEFAULT_STEP = -14
DEFAULT_SKIP = -147
DEFAULT_SCALE = 2048
MIN_SCALE = 256
TABLE_ENTRIES = 8192
TABLE_BANKS = 8
TABLE_ROWS = 256
NUM_BASES = 29
CORRECTION_TABLE = (44, 30, 20, 13, 8, 5, 3, 2, 1, 1, 0, 0, 0, 0, 0, 0, 0)

WEST_HEADER = 0
WEST_BASES = 1
WEST_EVENTS = 2
WEST_TABLE = 3

WIN_HEADER = 0
WIN_PARAMS = 1
WIN_EVENTS = 2

BASE_CODES = {"A": 0, "C": 1, "G": 2, "T": 3}


class ProtocolError(ValueError):
    pass


class UndefinedEntry(LookupError):
    pass


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def max_positions(num_pe=NUM_PE):
    return NUM_SLOTS * num_pe


def param_words(num_pe=NUM_PE):
    return (max_positions(num_pe) + 1) // 2


def slot_of(position, num_pe=NUM_PE):
    return position // num_pe, position % num_pe


# log-add correction

def g(d, eco=False):
    if d < 0:
        raise ValueError(f"correction of negative difference {d}")
    if d >= 512:
        return 0
    index = d >> 5
    fraction = d & 31
    slope = CORRECTION_TABLE[index] - CORRECTION_TABLE[index + 1]
    rounding = 16 if eco else 0
    return CORRECTION_TABLE[index] - ((slope * fraction + rounding) >> 5)


def log_add3(s0, s1, s2, eco=False):
    v0, v1, v2 = sorted((s0, s1, s2), reverse=True)
    c1 = g(v0 - v1, eco)
    c2 = g(v0 - v2 + c1, eco)
    return v0 + c1 + c2


def la2(a, b):
    # None marks an excluded input
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b) + g(abs(a - b))


# emission

def emission(x, mean, inv_sigma, log_term):
    diff = x - mean
    z = diff * inv_sigma
    za = min(abs(z) >> 4, 4095)
    half = (za * za) >> 11
    return max(log_term - half, EMIT_FLOOR)


def column_emissions(x, params, n_pos, offset=0):
    # the floor is applied to the raw emission only, so the offset moves every position alike
    return [emission(x, *params[j]) - offset for j in range(n_pos)]


def column_offset(n, colmax):
    if n >= RENORM_LAG and n % RENORM_PERIOD == 0 and colmax[n - RENORM_LAG] != NEG_INF:
        return colmax[n - RENORM_LAG]
    return 0


# recurrence

def run_pass(raw_emissions, n_pos, terms, direction, eco, width):
    outputs = []
    stored = []
    offsets = []
    colmax = []
    previous = None

    for n, raw_column in enumerate(raw_emissions):
        offset = column_offset(n, colmax)
        out_column = [NEG_INF] * width
        pre_column = [NEG_INF] * width

        for j in range(n_pos):
            e = raw_column[j] - offset

            if previous is None:
                pre = 0
            else:
                sources = [j + direction * k for k in range(3)]
                q = [previous[i] if 0 <= i < n_pos else NEG_INF for i in sources]
                if all(value == NEG_INF for value in q):
                    continue
                sums = [NEG_SUM if qk == NEG_INF else qk + term for qk, term in zip(q, terms)]
                pre = log_add3(*sums, eco=eco)

            pre_column[j] = sat16(pre)
            out_column[j] = sat16(pre + e)

        outputs.append(out_column)
        stored.append(pre_column)
        offsets.append(offset)
        colmax.append(max(out_column[:n_pos]))
        previous = out_column

    return outputs, stored, offsets, colmax


# reducer

def tree_sum(values):
    while len(values) > 1:
        pairs = []
        for i in range(0, len(values), 2):
            pairs.append(la2(values[i], values[i + 1]) if i + 1 < len(values) else values[i])
        values = pairs
    return values[0]


def reduce_column(forward, backward, n_pos, num_pe=NUM_PE):
    width = max_positions(num_pe)
    p = []
    for j in range(width):
        if j >= n_pos or forward[j] == NEG_INF or backward[j] == NEG_INF:
            p.append(None)
        else:
            p.append(forward[j] + backward[j])

    slot_sums = [tree_sum(p[s * num_pe:(s + 1) * num_pe]) for s in range(NUM_SLOTS)]

    # slot sums combine in backward slot order
    total = slot_sums[NUM_SLOTS - 1]
    for s in range(NUM_SLOTS - 2, -1, -1):
        total = la2(total, slot_sums[s])

    best = None
    for j, value in enumerate(p):
        if value is not None and (best is None or value > p[best]):
            best = j

    if best is None:
        return 0, NEG_INF, p, slot_sums, total
    return best, sat16(p[best] - total), p, slot_sums, total


# window

def align_window(events, params, n_pos, stay, step, skip, eco=False, *, num_pe=NUM_PE, debug=None):
    n_events = len(events)
    width = max_positions(num_pe)
    if not 1 <= n_events <= MAX_EVENTS:
        raise ValueError(f"event count {n_events} outside 1 to {MAX_EVENTS}")
    if not 1 <= n_pos <= width:
        raise ValueError(f"position count {n_pos} outside 1 to {width}")
    if len(params) < n_pos:
        raise ValueError("fewer parameter sets than positions")

    terms = (stay, step, skip)
    raw = [[emission(x, *params[j]) for j in range(n_pos)] for x in events]

    alpha, stored, forward_offsets, forward_colmax = run_pass(raw, n_pos, terms, -1, eco, width)
    backward_out, _, backward_offsets, backward_colmax = run_pass(raw[::-1], n_pos, terms, 1, eco, width)
    beta = backward_out[::-1]

    results = []
    posterior = [None] * n_events
    slot_sums = [None] * n_events
    log_sums = [None] * n_events
    for t in range(n_events - 1, -1, -1):
        position, log_posterior, p, sums, total = reduce_column(stored[t], beta[t], n_pos, num_pe)
        results.append((t, position, log_posterior))
        posterior[t] = p
        slot_sums[t] = sums
        log_sums[t] = total

    if debug is not None:
        debug.update(
            emission=raw,
            alpha=alpha,
            forward_store=stored,
            beta=beta,
            forward_offset=forward_offsets,
            backward_offset=backward_offsets[::-1],
            forward_colmax=forward_colmax,
            backward_colmax=backward_colmax[::-1],
            posterior=posterior,
            slot_sums=slot_sums,
            log_sum=log_sums,
        )
    return results


def east_half(event_index, position, log_posterior, lane=0):
    return (1 << 31) | (lane << 28) | (event_index << 21) | (position << 16) | (log_posterior & 0xFFFF)


# front end arithmetic

def reciprocal(scale):
    # non-restoring division of 2^24 by the scale as in the reference on non-restoring division,
    # one quotient bit per step and a final correction of the remainder
    divisor = max(scale & 0xFFFF, MIN_SCALE)
    dividend = 1 << 24
    # a divisor of at least 256 keeps the quotient within 17 bits
    steps = 17
    remainder = dividend >> steps
    quotient = 0
    for k in range(steps - 1, -1, -1):
        bit = (dividend >> k) & 1
        if remainder >= 0:
            remainder = 2 * remainder + bit - divisor
        else:
            remainder = 2 * remainder + bit + divisor
        quotient = (quotient << 1) | (remainder >= 0)

    # correction step
    if remainder < 0:
        remainder += divisor

    assert quotient == dividend // divisor and remainder == dividend % divisor
    return quotient


def normalize(raw, shift, recip):
    difference = to_signed(raw, 16) - to_signed(shift, 16)
    return sat16((difference * recip) >> 11)


def kmer(bases, j):
    value = 0
    for i in range(6):
        value = (value << 2) | bases[j + i]
    return value


def is_cpg(bases, j):
    return any(bases[j + i] == BASE_CODES["C"] and bases[j + i + 1] == BASE_CODES["G"] for i in range(5))


def table_index(bases, j, methylation):
    index = kmer(bases, j)
    if methylation and is_cpg(bases, j):
        index += 4096
    return index


def entry_fields(entry):
    return entry & 0x3FFF, (entry >> 14) & 0xFF, to_signed(entry >> 22, 10)


def make_entry(mean, inv_sigma, log_term):
    if not (0 <= mean < 1 << 14 and 0 <= inv_sigma < 1 << 8 and -512 <= log_term < 512):
        raise ValueError(f"entry field out of range: {mean}, {inv_sigma}, {log_term}")
    return mean | (inv_sigma << 14) | ((log_term & 0x3FF) << 22)


class SixmerTable:
    def __init__(self):
        self.banks = [[0] * TABLE_ROWS for _ in range(TABLE_BANKS)]
        self.known = [[0] * TABLE_ROWS for _ in range(TABLE_BANKS)]

    @staticmethod
    def locate(index):
        return (index >> 10) & 7, (index >> 2) & 0xFF, index & 3

    def load(self, index, entry):
        bank, row, column = self.locate(index)
        mask = 0xFFFFFFFF << (32 * column)

        data = self.banks[bank][row]
        data = (data & ~mask) | ((entry & 0xFFFFFFFF) << (32 * column))
        self.banks[bank][row] = data
        self.known[bank][row] |= 1 << column

    def lookup(self, index):
        bank, row, column = self.locate(index)
        if not (self.known[bank][row] >> column) & 1:
            raise UndefinedEntry(f"table entry {index} read before it was loaded")
        return (self.banks[bank][row] >> (32 * column)) & 0xFFFFFFFF


@dataclass
class Window:
    events: list
    entries: list
    indices: list
    bases: list
    n_pos: int
    stay: int
    step: int
    skip: int
    methylation: int
    num_pe: int = NUM_PE

    @property
    def n_events(self):
        return len(self.events)

    @property
    def params(self):
        return [entry_fields(entry) for entry in self.entries]

    def align(self, eco=False, debug=None):
        return align_window(self.events, self.params, self.n_pos, self.stay, self.step, self.skip,
                            eco, num_pe=self.num_pe, debug=debug)

    def east_halves(self, eco=False):
        return [east_half(*result) for result in self.align(eco)]

    def link_words(self):
        header = (self.n_events | (self.n_pos << 7) | ((self.stay & 0xFFFF) << 12)
                  | ((self.step & 0xFFFF) << 28) | ((self.skip & 0xFFFF) << 44))
        words = [(WIN_HEADER, header)]

        # every window sends the full set of parameter words, zero past its position count
        entries = self.entries[:self.n_pos] + [0] * (2 * param_words(self.num_pe) - self.n_pos)
        for k in range(0, len(entries), 2):
            words.append((WIN_PARAMS, entries[k] | (entries[k + 1] << 32)))

        for k in range(0, self.n_events, 4):
            data = 0
            for i, value in enumerate(self.events[k:k + 4]):
                data |= (value & 0xFFFF) << (16 * i)
            words.append((WIN_EVENTS, data))
        return words


class FrontEnd:
    def __init__(self, num_pe=NUM_PE):
        self.num_pe = num_pe
        self.table = SixmerTable()
        self.reset()

    def reset(self):
        # the table has no reset
        self.shift = 0
        self.recip = reciprocal(DEFAULT_SCALE)
        self.configure(DEFAULT_STAY, DEFAULT_STEP, DEFAULT_SKIP, 0)
        self.state = "idle"
        self.current = None

    def configure(self, stay, step, skip, control):
        self.stay = to_signed(stay, 16)
        self.step = to_signed(step, 16)
        self.skip = to_signed(skip, 16)
        self.methylation = control & 1

    def accept(self, kind, data):
        if self.state == "idle":
            if kind == WEST_HEADER:
                self.shift = to_signed(data, 16)
                self.recip = reciprocal((data >> 16) & 0xFFFF)
            elif kind == WEST_TABLE:
                self.table.load((data >> 32) & 0x1FFF, data & 0xFFFFFFFF)
            elif kind == WEST_BASES:
                self.start_window(data)
            else:
                raise ProtocolError("event word outside a window")
            return None

        if self.state == "bases":
            if kind != WEST_BASES:
                raise ProtocolError("second bases word expected")
            for k in range(3):
                self.current["bases"].append((data >> (2 * k)) & 3)
            if self.current["words"] == 0:
                return self.finish_window()
            self.state = "events"
            return None

        if kind != WEST_EVENTS:
            raise ProtocolError("event word expected")
        for i in range(4):
            if len(self.current["events"]) < self.current["n_events"]:
                raw = (data >> (16 * i)) & 0xFFFF
                self.current["events"].append(normalize(raw, self.shift, self.recip))
        self.current["words"] -= 1
        if self.current["words"] == 0:
            return self.finish_window()
        return None

    def start_window(self, data):
        n_events = min(data & 0x7F, MAX_EVENTS)
        n_pos = min((data >> 7) & 0x1F, max_positions(self.num_pe))
        self.current = {
            "n_events": n_events,
            "n_pos": n_pos,
            "words": (n_events + 3) // 4,
            "bases": [(data >> (12 + 2 * k)) & 3 for k in range(26)],
            "events": [],
            "config": (self.stay, self.step, self.skip, self.methylation),
        }
        self.state = "bases"

    def finish_window(self):
        current = self.current
        self.current = None
        self.state = "idle"
        if current["n_events"] == 0 or current["n_pos"] == 0:
            return None

        stay, step, skip, methylation = current["config"]
        bases = current["bases"]
        indices = [table_index(bases, j, methylation) for j in range(current["n_pos"])]
        entries = [self.table.lookup(index) for index in indices]
        return Window(current["events"], entries, indices, bases, current["n_pos"],
                      stay, step, skip, methylation, self.num_pe)

    def run(self, words):
        for kind, data in words:
            window = self.accept(kind, data)
            if window is not None:
                yield window


def expected_east(windows, eco=False):
    halves = []
    for window in windows:
        halves.extend(window.east_halves(eco))
    return halves
