from dataclasses import dataclass, field, replace
from operator import mul

HEADER = 420
LAGS = 840
DECISIONS = 840
PAIRS = 839
SLOTS = 32
PREAMBLE = 82
MSEQ = 255

# Revisions after netlist freeze: ECO 1 adds the tap rule, ECO 2 the bypass on top of it
REVISIONS = ("base", "eco1", "eco2")


# ARITHMETIC

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    return max(-32767, min(32767, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SETTINGS

@dataclass(frozen=True)
class Settings:
    pn_poly: int = 0xB8
    pn_init: int = 0x01
    pn_amp: int = 5
    tap_floor: int = 0x400
    rsp_gain: int = 0xEE
    rsp_shift: int = 20


# Register address, field and width of every frame setting
REGISTERS = {
    0x01: ("pn_poly", 8),
    0x02: ("pn_init", 8),
    0x03: ("pn_amp", 3),
    0x04: ("tap_floor", 16),
    0x05: ("rsp_gain", 8),
    0x06: ("rsp_shift", 5),
}


def write_register(settings, address, data):
    if address not in REGISTERS:
        return settings
    name, bits = REGISTERS[address]
    return replace(settings, **{name: data & ((1 << bits) - 1)})


# PN420

def pn_sequence(poly, init):
    state = init & 0xFF
    bits = []
    for _ in range(MSEQ):
        bits.append(state >> 7)
        parity = bin(state & poly).count("1") & 1
        state = ((state << 1) & 0xFF) | parity
    return bits


def pn_header_bits(poly, init):
    seq = pn_sequence(poly, init)
    return [seq[(n - PREAMBLE) % MSEQ] for n in range(HEADER)]


def pn_chips(poly, init, amp):
    return [(-amp, -amp) if bit else (amp, amp) for bit in pn_header_bits(poly, init)]


# DECISION CODES

def decode(code):
    return signed(code >> 4, 4), signed(code, 4)


def encode(level_i, level_q):
    return ((level_i & 0xF) << 4) | (level_q & 0xF)


# DECISION PAIRS

def pair_location(p):
    return (p // 2) % 2, 2 * (p // 4) + p % 2


class DecisionGroup:
    """Two decision banks of one group, written beat by beat as the block does."""

    def __init__(self):
        self.banks = ({}, {})
        self.count = 0
        self.held = None

    @classmethod
    def from_beats(cls, beats, on_time):
        group = cls()
        for code0, code1 in beats[:on_time]:
            group.write_beat(code0, code1)
        return group

    def write_beat(self, code0, code1):
        beat = self.count // 2
        self._store(2 * beat, (code0, code1))
        if beat > 0:
            self._store(2 * beat - 1, (self.held, code0))
        self.held = code1
        self.count += 2

    def _store(self, p, word):
        bank, address = pair_location(p)
        self.banks[bank][address] = word

    def read_pair(self, p):
        # Pair C-1 is never written: its first decision is the second half of pair C-2,
        # which lies in the same bank one address lower.
        if p >= self.count:
            return 0, 0
        if p == self.count - 1:
            bank, address = pair_location(p - 1)
            return self.banks[bank][address][1], 0
        bank, address = pair_location(p)
        return self.banks[bank][address]

    def decision(self, i):
        return self.read_pair(i)[0]

    def four(self, s):
        return self.read_pair(s) + self.read_pair(s + 2)


# KNOWN SEQUENCE

def known_sequence(group, settings):
    """Known symbols c(m) for m = -840..419, at list index m + 840."""
    known = [decode(group.decision(i)) for i in range(DECISIONS)]
    known += pn_chips(settings.pn_poly, settings.pn_init, settings.pn_amp)
    return [c[0] for c in known], [c[1] for c in known]


def decision_energy(known_i, known_q):
    power = [ci * ci + cq * cq for ci, cq in zip(known_i[:DECISIONS], known_q[:DECISIONS])]
    return [sum(power[DECISIONS - lag:DECISIONS - lag + min(lag, HEADER)]) for lag in range(LAGS)]


# TAIL AND CLEANED HEADER

def tail(group, tail_set):
    tail_i = [0] * HEADER
    tail_q = [0] * HEADER
    for block in range(0, HEADER, 4):
        for lag, tap_i, tap_q in tail_set:
            codes = group.four(DECISIONS + block - lag)
            for offset, code in enumerate(codes):
                dec_i, dec_q = decode(code)
                tail_i[block + offset] += tap_i * dec_i - tap_q * dec_q
                tail_q[block + offset] += tap_i * dec_q + tap_q * dec_i
    return tail_i, tail_q


def clean(header, group, tail_set):
    tail_i, tail_q = tail(group, tail_set)
    clean_i = [sat16(16 * y[0] - rnd(t, 2)) for y, t in zip(header, tail_i)]
    clean_q = [sat16(16 * y[1] - rnd(t, 2)) for y, t in zip(header, tail_q)]
    return clean_i, clean_q


# CORRELATION AND SCALING

def correlate(clean_i, clean_q, known_i, known_q):
    acc_i = []
    acc_q = []
    for lag in range(LAGS):
        window_i = known_i[DECISIONS - lag:DECISIONS - lag + HEADER]
        window_q = known_q[DECISIONS - lag:DECISIONS - lag + HEADER]
        ii = sum(map(mul, clean_i, window_i))
        qq = sum(map(mul, clean_q, window_q))
        qi = sum(map(mul, clean_q, window_i))
        iq = sum(map(mul, clean_i, window_q))
        acc_i.append(ii + qq)
        acc_q.append(qi - iq)
    return acc_i, acc_q


def scale(acc_i, acc_q, energy, tail_set, settings, add_back=True):
    taps = {lag: (tap_i, tap_q) for lag, tap_i, tap_q in tail_set}
    response = []
    for lag in range(LAGS):
        part_i = acc_i[lag]
        part_q = acc_q[lag]
        if add_back and lag in taps:
            part_i += rnd(taps[lag][0] * energy[lag], 2)
            part_q += rnd(taps[lag][1] * energy[lag], 2)
        response.append((sat16(rnd(part_i * settings.rsp_gain, settings.rsp_shift)),
                         sat16(rnd(part_q * settings.rsp_gain, settings.rsp_shift))))
    return response


def magnitude(tap):
    return min(abs(tap[0]) + abs(tap[1]), 65535)


# THRESHOLD

def threshold(magnitudes, floor, previous=0):
    """Kept lags in increasing order, and the strongest magnitude.

    previous is the strongest magnitude of the previous iteration (ECO 1), zero for the floor alone.
    """
    slots = []
    for lag, mag in enumerate(magnitudes):
        if mag <= floor or 16 * mag <= previous:
            continue
        if len(slots) < SLOTS:
            slots.append((lag, mag))
            continue
        weakest = min(range(SLOTS), key=lambda slot: (slots[slot][1], slot))
        if mag > slots[weakest][1]:
            slots[weakest] = (lag, mag)
    return sorted(lag for lag, _ in slots), max(magnitudes)


# ITERATIONS AND FRAMES

@dataclass
class Iteration:
    response: list
    tail_set: list
    strongest: int

    @property
    def kept(self):
        return len(self.tail_set)


@dataclass
class FrameResult:
    dec_count: int
    iterations: list = field(default_factory=list)
    bypass: bool = False       # ECO 2: no tail subtraction and no add-back
    starved: bool = False      # ECO 2: the frame sets STATUS.STARVED

    @property
    def response(self):
        return self.iterations[-1].response

    @property
    def tail_set(self):
        return self.iterations[-1].tail_set


def iterate(header, group, known, energy, tail_set, settings, add_back=True, previous=0, subtract=True):
    subtracted = tail_set if subtract else []
    clean_i, clean_q = clean(header, group, subtracted)
    acc_i, acc_q = correlate(clean_i, clean_q, *known)
    response = scale(acc_i, acc_q, energy, subtracted, settings, add_back)
    kept, strongest = threshold([magnitude(tap) for tap in response], settings.tap_floor, previous)
    new_set = [(lag,) + response[lag] for lag in kept]
    return Iteration(response, new_set, strongest)


def process_frame(header, group, settings, tail_set, add_back=True, iterations=2, revision="base",
                  previous=0, first=False):
    """One frame. previous is S for iteration 1, and first marks a frame that starts with an empty tail set."""
    if revision not in REVISIONS:
        raise ValueError("unknown revision " + revision)
    tap_rule = revision != "base"
    bypass = revision == "eco2" and group.count < DECISIONS
    known = known_sequence(group, settings)
    energy = decision_energy(*known)
    result = FrameResult(group.count, bypass=bypass, starved=bypass and not first)
    for _ in range(iterations):
        step = iterate(header, group, known, energy, tail_set, settings, add_back,
                       previous if tap_rule else 0, not bypass)
        result.iterations.append(step)
        tail_set = step.tail_set
        previous = step.strongest
    return result


class Estimator:
    """Frame-to-frame state: the tail set and the strongest magnitude carried to the next frame."""

    def __init__(self, revision="base"):
        self.revision = revision
        self.restart()

    # Core reset, run set again, or an abandoned frame
    def restart(self):
        self.tail_set = []
        self.strongest = 0
        self.first = True

    def frame(self, header, group, settings, add_back=True):
        result = process_frame(header, group, settings, self.tail_set, add_back, revision=self.revision,
                               previous=self.strongest, first=self.first)
        self.tail_set = result.tail_set
        self.strongest = result.iterations[-1].strongest
        self.first = False
        return result


def run(headers, beats, on_time, settings, add_back=True, revision="base"):
    """Frames of a run from its start: frame 0 has no decisions, frame f uses group f-1."""
    estimator = Estimator(revision)
    groups = [DecisionGroup()]
    groups += [DecisionGroup.from_beats(beats[g], on_time[g]) for g in range(len(headers) - 1)]
    return [estimator.frame(header, group, frame_settings, add_back)
            for header, group, frame_settings in zip(headers, groups, settings)]
