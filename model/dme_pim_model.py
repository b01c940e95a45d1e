"""Bit-exact reference model of the dme_pim block; complex values are (re, im) int tuples."""

import cmath
import math
import os
import random
from dataclasses import dataclass, field


# NUMBER FORMATS

def sat(value, bits):
    """Clamp value to the signed range of a bits-wide word."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def usat(value, bits):
    """Clamp value to the unsigned range of a bits-wide word."""
    return min(max(value, 0), (1 << bits) - 1)


def sat16(value):
    return sat(value, 16)


def to_signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack_complex(value, bits=16):
    """Pack (re, im) into one word, I in the low half and Q in the high half."""
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits=16):
    """Split a packed {Q, I} word into (re, im)."""
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def csat16(value):
    return (sat16(value[0]), sat16(value[1]))


def cmul(a, b):
    """Exact complex product."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Exact a * conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# FFT

def twiddle(e):
    """W64^e as (wr, wi), both scaled by 16384 and rounded half to even."""
    angle = 2 * math.pi * e / 64
    return (round(16384 * math.cos(angle)), -round(16384 * math.sin(angle)))


TWIDDLES = [twiddle(e) for e in range(64)]


def bit_reverse6(value):
    result = 0
    for bit in range(6):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def fft64_stages(x):
    """Run the six decimation-in-frequency stages on 64 complex samples.

    Returns a list of seven 64-entry lists: the input and the data after each
    stage, in pipeline (bit-reversed at the end) order. fft64 gives the natural
    order result; this form is meant for checking one stage at a time.
    """
    if len(x) != 64:
        raise ValueError("fft64 takes exactly 64 samples")
    data = [(int(value[0]), int(value[1])) for value in x]
    stages = [list(data)]
    half = 32
    while half >= 1:
        step = 32 // half
        for group in range(0, 64, 2 * half):
            for j in range(half):
                a = data[group + j]
                b = data[group + j + half]
                upper = (sat16((a[0] + b[0]) >> 1), sat16((a[1] + b[1]) >> 1))
                lower = ((a[0] - b[0]) >> 1, (a[1] - b[1]) >> 1)
                wr, wi = TWIDDLES[j * step]
                real = sat16((lower[0] * wr - lower[1] * wi) >> 14)
                imag = sat16((lower[0] * wi + lower[1] * wr) >> 14)
                data[group + j] = upper
                data[group + j + half] = (real, imag)
        stages.append(list(data))
        half //= 2
    return stages


def fft64(x):
    """64-point FFT scaled by 1/64, bins in natural order.

    x is a sequence of 64 complex ints (re, im), each part signed 16-bit. The
    result X[k] is what the block writes back at bin address k.
    """
    pipeline_order = fft64_stages(x)[-1]
    bins = [None] * 64
    for position in range(64):
        bins[bit_reverse6(position)] = pipeline_order[position]
    return bins


# PAIR WORDS

MODE_X = 0
MODE_Y = 1
MODE_SPAN = (15, 45)  # pulse spacing in half samples
WINDOW_START = 22  # first FFT sample in half samples from the symbol start
SYMBOL_HALF_SAMPLES = 150


@dataclass(frozen=True)
class Pair:
    """One decoded pair word of the pulse parameter RAM."""
    position: int  # first pulse, half samples from the list's symbol start
    mode: int
    in1: int
    in2: int
    amplitude: int = 0

    @property
    def span(self):
        return MODE_SPAN[self.mode]

    def word(self):
        return encode_pair(self)


def encode_pair(pair):
    """Pack a Pair into its 32-bit word."""
    return ((pair.position & 0x1FF)
            | (pair.mode & 1) << 9
            | (pair.in1 & 1) << 10
            | (pair.in2 & 1) << 11
            | (pair.amplitude & 0xFFFF) << 12)


def decode_pair(word):
    """Unpack a 32-bit pair word into a Pair."""
    return Pair(position=to_signed(word, 9),
                mode=(word >> 9) & 1,
                in1=(word >> 10) & 1,
                in2=(word >> 11) & 1,
                amplitude=(word >> 12) & 0xFFFF)


def as_pair(item):
    return item if isinstance(item, Pair) else decode_pair(item)


# BIN LANE

DATA_BINS = frozenset(list(range(1, 26)) + list(range(39, 64)))
ITERATIONS = 4
MAX_PAIRS = 6
REVISIONS = (1, 2)  # 1 on dme_pim and dme_pim_eco, 2 on the metal-fixed revisions


def phase_rom(n):
    """Return (C(n), S(n)) of the lane's 128-entry phase ROM."""
    angle = 2 * math.pi * (n % 128) / 128
    return (round(16384 * math.cos(angle)), round(16384 * math.sin(angle)))


PHASE_COS = [phase_rom(n)[0] for n in range(128)]
PHASE_SIN = [phase_rom(n)[1] for n in range(128)]


def gain_full(gain33):
    """Expand the 33 GAIN registers to G[0..63], G[k] = G[64-k] above 32."""
    if len(gain33) == 64:
        return [to_signed(value, 16) for value in gain33]
    if len(gain33) != 33:
        raise ValueError("gain takes 33 register values")
    low = [to_signed(value, 16) for value in gain33]
    return low + [low[64 - k] for k in range(33, 64)]


def signed_bin(k):
    """The bin's signed frequency: k up to 32, k - 64 above."""
    return k if k <= 32 else k - 64


def phase_sum(pair, k):
    """The lane's phase term F for bin k, 17-bit signed per component."""
    real = 0
    imag = 0
    frequency = signed_bin(k)
    if pair.in1:
        n1 = (frequency * (pair.position - WINDOW_START)) % 128
        real += PHASE_COS[n1]
        imag -= PHASE_SIN[n1]
    if pair.in2:
        n2 = (frequency * (pair.position + pair.span - WINDOW_START)) % 128
        real += PHASE_COS[n2]
        imag -= PHASE_SIN[n2]
    return (real, imag)


def pair_spectrum(pair, gain):
    """P_q[k] for k = 0..63 of one pair (a Pair or its word).

    gain is the 33 GAIN registers or the 64-entry G table.
    """
    pair = as_pair(pair)
    table = gain_full(gain)
    spectrum = []
    for k in range(64):
        real, imag = phase_sum(pair, k)
        spectrum.append((sat16((table[k] * real) >> 15),
                         sat16((table[k] * imag) >> 15)))
    return spectrum


def pair_norm(pair, norm_x, norm_y, norm_1):
    """Normalization g_q: by mode when both pulses count, else NORM_1."""
    pair = as_pair(pair)
    if pair.in1 and pair.in2:
        return norm_y if pair.mode == MODE_Y else norm_x
    return norm_1


def decide(z, h, k):
    """Return (D, c) of one bin: D = Z * conj(H) and its sign decision."""
    product = cmul_conj(z, h)
    if k not in DATA_BINS:
        return product, (0, 0)
    return product, (1 if product[0] >= 0 else -1, 1 if product[1] >= 0 else -1)


def reliability(d, rel_shift, revision=1):
    """bin_rel of a data bin from its D = Z * conj(H).

    Revision 2 raises 0 to 1, so that 0 on the bin port marks a null bin alone.
    """
    value = usat(min(abs(d[0]), abs(d[1])) >> rel_shift, 8)
    if revision == 2:
        return max(1, value)
    return value


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError("revision is 1 or 2")


def subtract_interference(y, spectra, amplitudes, k):
    """Z[k] = sat16(Y[k] - (sum_q a_q * P_q[k]) >>> 15)."""
    real = 0
    imag = 0
    for spectrum, amplitude in zip(spectra, amplitudes):
        product = cmul(amplitude, spectrum[k])
        real += product[0]
        imag += product[1]
    return (sat16(y[0] - (real >> 15)), sat16(y[1] - (imag >> 15)))


@dataclass
class LaneIteration:
    """State of one lane at the end of iteration number (1..4)."""
    number: int
    z: list  # bins the decisions were taken on
    decisions: list  # c[k] as (+-1, +-1), (0, 0) on null bins
    residual: list  # R[k]
    acc: list  # acc_q per pair, exact
    amplitudes: list  # a_q per pair after this iteration


@dataclass
class LaneOutput:
    """The output pass: cleaned bins and the words sent on the bin port."""
    z: list
    d: list
    decisions: list
    data: list  # 24-bit bin_data per bin
    rel: list  # bin_rel per bin


@dataclass
class LaneResult:
    pairs: list
    spectra: list
    norms: list
    iterations: list = field(default_factory=list)
    output: LaneOutput = None


def lane_stream(Y, H, pairs, gain, norm_x, norm_y, norm_1, proj_shift, rel_shift, revision=1):
    """Run the four iterations and the output pass of one stream.

    Y and H are 64 complex ints (FFT bins and channel estimates), pairs is a
    list of up to six Pairs or pair words, gain the 33 GAIN registers or the
    64-entry table. revision selects the reliability byte (1 or 2). Returns a LaneResult whose iterations[i-1] holds the
    decisions, residual, projection sums and amplitudes of iteration i.
    """
    if len(Y) != 64 or len(H) != 64:
        raise ValueError("lane_stream takes 64 bins and 64 estimates")
    check_revision(revision)
    if len(pairs) > MAX_PAIRS:
        raise ValueError("a stream has at most six pairs")
    pairs = [as_pair(pair) for pair in pairs]
    spectra = [pair_spectrum(pair, gain) for pair in pairs]
    norms = [pair_norm(pair, norm_x, norm_y, norm_1) for pair in pairs]
    result = LaneResult(pairs=pairs, spectra=spectra, norms=norms)
    amplitudes = [(0, 0)] * len(pairs)

    for number in range(1, ITERATIONS + 1):
        z = [subtract_interference(Y[k], spectra, amplitudes, k) for k in range(64)]
        decisions = [decide(z[k], H[k], k)[1] for k in range(64)]

        residual = []
        for k in range(64):
            rebuilt = cmul(H[k], decisions[k])
            residual.append((sat16(Y[k][0] - rebuilt[0]), sat16(Y[k][1] - rebuilt[1])))

        sums = []
        new_amplitudes = []
        for spectrum, norm in zip(spectra, norms):
            real = 0
            imag = 0
            for k in range(64):
                product = cmul_conj(residual[k], spectrum[k])
                real += product[0]
                imag += product[1]
            sums.append((real, imag))
            projected = (sat16(real >> proj_shift), sat16(imag >> proj_shift))
            new_amplitudes.append((sat16((projected[0] * norm) >> 14),
                                   sat16((projected[1] * norm) >> 14)))
        amplitudes = new_amplitudes
        result.iterations.append(LaneIteration(number, z, decisions, residual,
                                               sums, list(amplitudes)))

    z = [subtract_interference(Y[k], spectra, amplitudes, k) for k in range(64)]
    d_values = []
    decisions = []
    data = []
    rel = []
    for k in range(64):
        product, decision = decide(z[k], H[k], k)
        d_values.append(product)
        decisions.append(decision)
        data.append(pack_complex((sat(z[k][0] >> 4, 12), sat(z[k][1] >> 4, 12)), 12))
        if k in DATA_BINS:
            rel.append(reliability(product, rel_shift, revision))
        else:
            rel.append(0)
    result.output = LaneOutput(z, d_values, decisions, data, rel)
    return result


# GAIN AND NORM SETTINGS

PULSE_SIGMA = 3.5 * 0.625 / (2 * math.sqrt(2 * math.log(2)))  # 3.5 us half-amplitude width, in samples


def gaussian_gain(sigma=PULSE_SIGMA, scale=16384):
    """GAIN register values for a Gaussian pulse of the given width in samples."""
    return [round(scale * math.exp(-2 * (math.pi * sigma * k / 64) ** 2)) for k in range(33)]


def suggest_norms(gain, proj_shift):
    """NORM_X, NORM_Y and NORM_1 that give an isolated pair unit gain.

    The projection returns a * S / 2^(29 + PROJ_SHIFT) before the norm, where S
    is the energy of the pair spectrum over all 64 bins.
    """
    norms = []
    for pair in (Pair(WINDOW_START, MODE_X, 1, 1), Pair(WINDOW_START, MODE_Y, 1, 1),
                 Pair(WINDOW_START, MODE_X, 1, 0)):
        energy = sum(real * real + imag * imag for real, imag in pair_spectrum(pair, gain))
        norms.append(usat(round(2 ** (29 + proj_shift) / energy), 16) if energy else 0)
    return tuple(norms)


# PULSE DETECTOR

STREAMS = 16
SAMPLES_PER_SYMBOL = 75
PREFIX = 11
DELAY = 32
PAIR_ENTRIES = 6


def energy(word):
    """e = usat16((I*I + Q*Q) >> 16) of one packed sample."""
    real, imag = unpack_complex(word)
    return usat((real * real + imag * imag) >> 16, 16)


@dataclass
class PairWrite:
    """One pair-list write, kept or dropped because the list was full."""
    stream: int
    symbol: int  # list number (symbol of the list)
    sample: int  # stream sample count n of the picking sample
    pair: Pair
    dropped: bool


@dataclass
class BlankEvent:
    """A picked pair as seen by the blanker: centres relative to sample n."""
    stream: int
    sample: int
    centre1: int  # 2n - h
    centre2: int  # 2n - (h + D)
    position: int  # h, half samples from the stream's first framed sample
    mode: int
    metric: int


class PulseDetector:
    """Energy, pair correlation, peak picking and pair lists of all streams."""

    def __init__(self):
        self.energies = [[] for _ in range(STREAMS)]
        self.history_start = 0
        self.enabled = False
        self.lists = {}
        self.overflow = False
        self.writes = []
        self.events = []

    def symbol_start(self, symbol, det_en):
        """Take CTRL.DET_EN at sample 0 of stream 0; enabling clears the history."""
        if det_en and not self.enabled:
            self.history_start = symbol * SAMPLES_PER_SYMBOL
        self.enabled = bool(det_en)

    def energy_at(self, stream, n, newest):
        if n < self.history_start or n < 0 or n > newest:
            return 0
        return self.energies[stream][n]

    def template(self, stream, h, newest):
        m = h >> 1
        if h & 1:
            return 2 * (self.energy_at(stream, m, newest) + self.energy_at(stream, m + 1, newest))
        return (self.energy_at(stream, m - 1, newest) + 2 * self.energy_at(stream, m, newest)
                + self.energy_at(stream, m + 1, newest))

    def metric(self, stream, h, span, newest):
        return self.template(stream, h, newest) + self.template(stream, h + span, newest)

    def pick(self, stream, n, thresh):
        """Return the pair picked on arrival of sample n as (h, mode, C), or None."""
        best = None
        for mode in (MODE_X, MODE_Y):
            span = MODE_SPAN[mode]
            for h in (2 * n - 3 - span, 2 * n - 2 - span):
                value = self.metric(stream, h, span, n)
                if (value >= thresh
                        and value > self.metric(stream, h - 1, span, n)
                        and value >= self.metric(stream, h + 1, span, n)):
                    if best is None or value > best[2]:
                        best = (h, mode, value)
        return best

    def record(self, stream, symbol, n, pair):
        key = (stream, symbol)
        entries = self.lists.setdefault(key, [])
        dropped = len(entries) >= PAIR_ENTRIES
        if dropped:
            self.overflow = True
        else:
            entries.append(pair)
        self.writes.append(PairWrite(stream, symbol, n, pair, dropped))

    def sample(self, stream, n, word, thresh):
        """Process sample n of a stream; return a BlankEvent or None."""
        symbol, index = divmod(n, SAMPLES_PER_SYMBOL)
        if index == 0:
            self.lists[(stream, symbol)] = []
        self.energies[stream].append(energy(word))
        if not self.enabled:
            return None
        picked = self.pick(stream, n, thresh)
        if picked is None:
            return None

        h, mode, value = picked
        span = MODE_SPAN[mode]
        amplitude = usat(value >> 3, 16)
        position = h - SYMBOL_HALF_SAMPLES * symbol
        if position < 0:
            # List -1 does not exist: the write is dropped without an overflow.
            earlier = Pair(position + SYMBOL_HALF_SAMPLES, mode, 1,
                           int(position + span < 0), amplitude)
            if symbol > 0:
                self.record(stream, symbol - 1, n, earlier)
        current = Pair(position, mode, int(position >= WINDOW_START),
                       int(position + span >= WINDOW_START), amplitude)
        if current.in1 or current.in2:
            self.record(stream, symbol, n, current)

        event = BlankEvent(stream, n, 2 * n - h, 2 * n - h - span, h, mode, value)
        self.events.append(event)
        return event

    def pair_list(self, stream, symbol):
        return list(self.lists.get((stream, symbol), []))


# BLANKER AND CLIPPER

class Blanker:
    """Delay line, blank mask, clipping and time-buffer writes of all streams."""

    def __init__(self):
        self.marks = [set() for _ in range(STREAMS)]
        self.delay = [dict() for _ in range(STREAMS)]
        self.buffers = {}

    def sample(self, stream, n, word, event, blank_w, clip):
        """Take sample n; return (symbol, index, value) of the written sample or None."""
        line = self.delay[stream]
        line[n] = word
        delayed = n - DELAY
        written = None
        if delayed >= 0:
            value = unpack_complex(line.pop(delayed))
            if delayed in self.marks[stream]:
                self.marks[stream].discard(delayed)
                value = (0, 0)
            else:
                value = (min(max(value[0], -clip), clip), min(max(value[1], -clip), clip))
            symbol, index = divmod(delayed, SAMPLES_PER_SYMBOL)
            if index >= PREFIX:
                buffer = self.buffers.setdefault(symbol, [[None] * 64 for _ in range(STREAMS)])
                buffer[stream][index - PREFIX] = value
                written = (symbol, index - PREFIX, value)

        if event is not None:
            for t in range(n - DELAY + 1, n + 1):
                if (abs(2 * t - (2 * n - event.centre1)) <= blank_w
                        or abs(2 * t - (2 * n - event.centre2)) <= blank_w):
                    self.marks[stream].add(t)
        return written

    def take_buffer(self, symbol):
        return self.buffers.pop(symbol)


# REGISTERS

REG_ID = 0x000
REG_CTRL = 0x001
REG_STATUS = 0x002
REG_THRESH = 0x003
REG_BLANK = 0x004
REG_CLIP = 0x005
REG_SHIFTS = 0x006
REG_NORM_X = 0x008
REG_NORM_Y = 0x009
REG_NORM_1 = 0x00A
REG_SYMBOLS = 0x00C
REG_GAIN = 0x040
GAIN_COUNT = 33

STATUS_FRAME_ERR = 0x1
STATUS_PAIR_OVF = 0x2

REGISTER_MASKS = {
    REG_CTRL: 0x1,
    REG_THRESH: 0x7FFFF,
    REG_BLANK: 0xF,
    REG_CLIP: 0x7FFF,
    REG_SHIFTS: 0x1F1F,
    REG_NORM_X: 0xFFFF,
    REG_NORM_Y: 0xFFFF,
    REG_NORM_1: 0xFFFF,
}
REGISTER_MASKS.update({REG_GAIN + k: 0xFFFF for k in range(GAIN_COUNT)})

REGISTER_RESET = {
    REG_CTRL: 0x1,
    REG_THRESH: 0x4000,
    REG_BLANK: 0x4,
    REG_CLIP: 0x7FFF,
    REG_SHIFTS: 0x0C0F,
    REG_NORM_X: 0x1000,
    REG_NORM_Y: 0x1000,
    REG_NORM_1: 0x2000,
}


class Registers:
    """Register bank as seen from the register port."""

    def __init__(self, num_lanes=4, revision=1):
        check_revision(revision)
        self.num_lanes = num_lanes
        self.revision = revision
        self.values = {addr: REGISTER_RESET.get(addr, 0) for addr in REGISTER_MASKS}
        self.status = 0
        self.symbols = 0

    def write(self, addr, data):
        addr &= 0x3FF
        if addr == REG_STATUS:
            self.status &= ~data & 0x3
        elif addr in REGISTER_MASKS:
            self.values[addr] = data & REGISTER_MASKS[addr]

    def read(self, addr):
        addr &= 0x3FF
        if addr == REG_ID:
            return 0x504D0000 | (self.revision << 8) | self.num_lanes
        if addr == REG_STATUS:
            return self.status
        if addr == REG_SYMBOLS:
            return self.symbols & 0xFFFF
        return self.values.get(addr, 0)

    def lane_settings(self):
        """Working copies that lane_sched latches at a lane symbol start."""
        shifts = self.values[REG_SHIFTS]
        return LaneSettings(gain=[self.values[REG_GAIN + k] for k in range(GAIN_COUNT)],
                            norm_x=self.values[REG_NORM_X],
                            norm_y=self.values[REG_NORM_Y],
                            norm_1=self.values[REG_NORM_1],
                            proj_shift=shifts & 0x1F,
                            rel_shift=(shifts >> 8) & 0x1F,
                            revision=self.revision)


@dataclass
class LaneSettings:
    gain: list
    norm_x: int
    norm_y: int
    norm_1: int
    proj_shift: int
    rel_shift: int
    revision: int = 1

    def run(self, Y, H, pairs):
        return lane_stream(Y, H, pairs, self.gain, self.norm_x, self.norm_y, self.norm_1,
                           self.proj_shift, self.rel_shift, self.revision)


# TRANSACTION MODEL

class ModelError(Exception):
    """Raised when the stimulus leaves the block's output undefined."""


@dataclass(frozen=True)
class OutputWord:
    stream: int
    index: int
    data: int  # {Q[11:0], I[11:0]}
    rel: int


@dataclass
class EstimateSet:
    """Estimate words (stream, bin, H word) ending with est_last, used from first_symbol on."""
    first_symbol: int
    words: list


def estimate_set(first_symbol, H):
    """Build a whole EstimateSet from H[stream][bin] as complex ints."""
    words = [(stream, k, pack_complex(H[stream][k])) for stream in range(STREAMS) for k in range(64)]
    return EstimateSet(first_symbol, words)


@dataclass
class SymbolTrace:
    """Everything the model computed for one lane symbol."""
    symbol: int
    estimate_set: int
    time_buffer: list  # [stream][64] time samples after blanking
    bins: list  # [stream][64] FFT bins
    pairs: list  # [stream] list of Pair
    lanes: list  # [stream] LaneResult
    outputs: list  # OutputWord in queue order


@dataclass
class RunResult:
    outputs: list
    status: int
    symbols: list  # SymbolTrace per completed symbol
    pair_writes: list
    blank_events: list
    frame_errors: list  # (position in the sample list, reason)
    discarded: int  # samples taken before the first smp_sos
    registers: Registers


class DmePimModel:
    """The whole block as a transaction model.

    Configure with write_reg, then call run once with the sample sequence and
    the estimate sets. Samples are (sos, stream, data) with data the packed
    32-bit {Q, I} word. An EstimateSet applies from its first_symbol until the
    next set; sets must be in increasing first_symbol order. revision is 1
    for dme_pim and dme_pim_eco and 2 for the metal-fixed revisions.
    """

    def __init__(self, num_lanes=4, revision=1):
        if not 1 <= num_lanes <= 6:
            raise ValueError("NUM_LANES is legal from 1 to 6")
        self.num_lanes = num_lanes
        self.revision = revision
        self.registers = Registers(num_lanes, revision)

    def write_reg(self, addr, data):
        self.registers.write(addr, data)

    def read_reg(self, addr):
        return self.registers.read(addr)

    def streams_served(self):
        rounds = -(-STREAMS // self.num_lanes)
        return [[r * self.num_lanes + lane for lane in range(self.num_lanes)
                 if r * self.num_lanes + lane < STREAMS] for r in range(rounds)]

    def estimate_banks(self, est_sets):
        """Contents of the read bank for each set, following the two banks."""
        banks = [{}, {}]
        contents = []
        previous = None
        for number, est in enumerate(est_sets):
            if previous is not None and est.first_symbol <= previous:
                raise ModelError("estimate sets must start on increasing symbols")
            previous = est.first_symbol
            bank = banks[(number + 1) % 2]
            for stream, k, word in est.words:
                bank[(stream, k)] = unpack_complex(word)
            contents.append(dict(bank))
        return contents

    def lane_symbol(self, symbol, buffer, pairs, est_sets, contents, settings):
        applying = [number for number, est in enumerate(est_sets) if est.first_symbol <= symbol]
        if not applying:
            raise ModelError("no estimate set applies to symbol %d" % symbol)
        number = applying[-1]
        bank = contents[number]

        bins = []
        for stream in range(STREAMS):
            if any(value is None for value in buffer[stream]):
                raise ModelError("time buffer of symbol %d is incomplete" % symbol)
            bins.append(fft64(buffer[stream]))

        lanes = []
        for stream in range(STREAMS):
            estimates = [bank.get((stream, k)) for k in range(64)]
            if any(value is None for value in estimates):
                raise ModelError("estimate of stream %d never written before symbol %d"
                                 % (stream, symbol))
            lanes.append(settings.run(bins[stream], estimates, pairs[stream]))

        outputs = []
        for group in self.streams_served():
            for k in range(64):
                for stream in group:
                    out = lanes[stream].output
                    outputs.append(OutputWord(stream, k, out.data[k], out.rel[k]))
        return SymbolTrace(symbol, number, buffer, bins, pairs, lanes, outputs)

    def run(self, samples, est_sets, reg_writes=()):
        """Run the sample sequence through the block.

        reg_writes is an optional list of (position, addr, data): the write
        takes effect before samples[position]. The lane settings (GAIN, NORM_*,
        SHIFTS) are taken when a symbol's time buffer completes, which stands
        in for the lane symbol start.
        """
        regs = self.registers
        detector = PulseDetector()
        blanker = Blanker()
        contents = self.estimate_banks(est_sets)
        pending = sorted(reg_writes, key=lambda item: item[0])
        traces = []
        frame_errors = []
        framed = None
        discarded = 0

        for position, (sos, stream, word) in enumerate(samples):
            while pending and pending[0][0] <= position:
                regs.write(pending[0][1], pending[0][2])
                pending.pop(0)

            if framed is None:
                if not sos:
                    discarded += 1
                    continue
                framed = 0
            expected_stream = framed % STREAMS
            n = framed // STREAMS
            symbol, index = divmod(n, SAMPLES_PER_SYMBOL)
            expected_sos = expected_stream == 0 and index == 0
            if stream != expected_stream:
                frame_errors.append((position, "stream %d, expected %d" % (stream, expected_stream)))
                regs.status |= STATUS_FRAME_ERR
            if bool(sos) != expected_sos:
                frame_errors.append((position, "sos %d, expected %d" % (sos, expected_sos)))
                regs.status |= STATUS_FRAME_ERR
            framed += 1

            if expected_stream == 0 and index == 0:
                detector.symbol_start(symbol, regs.values[REG_CTRL] & 1)
            event = detector.sample(expected_stream, n, word, regs.values[REG_THRESH])
            if detector.overflow:
                regs.status |= STATUS_PAIR_OVF
                detector.overflow = False
            blanker.sample(expected_stream, n, word, event,
                           regs.values[REG_BLANK], regs.values[REG_CLIP])

            done = n - DELAY
            if expected_stream == STREAMS - 1 and done >= 0 and done % SAMPLES_PER_SYMBOL == SAMPLES_PER_SYMBOL - 1:
                done_symbol = done // SAMPLES_PER_SYMBOL
                buffer = blanker.take_buffer(done_symbol)
                pairs = [detector.pair_list(s, done_symbol) for s in range(STREAMS)]
                trace = self.lane_symbol(done_symbol, buffer, pairs, est_sets, contents,
                                         regs.lane_settings())
                traces.append(trace)
                regs.symbols += 1

        outputs = [word for trace in traces for word in trace.outputs]
        return RunResult(outputs, regs.status, traces, detector.writes, detector.events,
                         frame_errors, discarded, regs)


# VECTOR FILES

GENERATED_LINE = "// Generated by model/dme_pim_model.py; do not edit.\n"


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(GENERATED_LINE)
        for word in words:
            if word >> (4 * digits):
                raise ValueError("word %x does not fit %d hex digits" % (word, digits))
            handle.write("%0*x\n" % (digits, word))


def case_words(cfg_writes, samples, est_sets, expected):
    """The four word lists of a case: cfg, smp, est and exp."""
    cfg = [((addr & 0x3FF) << 32) | (data & 0xFFFFFFFF) for addr, data in cfg_writes]
    smp = [((sos & 1) << 36) | ((stream & 0xF) << 32) | (data & 0xFFFFFFFF)
           for sos, stream, data in samples]
    est = []
    for est_set in est_sets:
        for number, (stream, k, data) in enumerate(est_set.words):
            last = int(number == len(est_set.words) - 1)
            est.append((last << 42) | ((stream & 0xF) << 38) | ((k & 0x3F) << 32)
                       | (data & 0xFFFFFFFF))
    exp = [((word.stream & 0xF) << 38) | ((word.index & 0x3F) << 32) | ((word.rel & 0xFF) << 24)
           | (word.data & 0xFFFFFF) for word in expected]
    return cfg, smp, est, exp


def write_case(folder, cfg_writes, samples, est_sets, expected, meta):
    """Write one testbench case into folder.

    cfg.hex holds {addr[9:0], data[31:0]} (11 digits), smp.hex {sos,
    stream[3:0], data[31:0]} (10), est.hex {last, stream[3:0], bin[5:0],
    data[31:0]} (11, every set in order), exp.hex {stream[3:0], index[5:0],
    rel[7:0], data[23:0]} (11, in output order) and counts.hex the word counts
    n_cfg, n_smp, n_est, n_exp (8 digits each). meta is a dict written as
    "key value" lines to meta.txt (for example the expected STATUS).
    """
    os.makedirs(folder, exist_ok=True)
    cfg, smp, est, exp = case_words(cfg_writes, samples, est_sets, expected)
    write_hex(os.path.join(folder, "cfg.hex"), cfg, 11)
    write_hex(os.path.join(folder, "smp.hex"), smp, 10)
    write_hex(os.path.join(folder, "est.hex"), est, 11)
    write_hex(os.path.join(folder, "exp.hex"), exp, 11)
    write_hex(os.path.join(folder, "counts.hex"), [len(cfg), len(smp), len(est), len(exp)], 8)
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write(GENERATED_LINE)
        for key in sorted(meta):
            handle.write("%s %s\n" % (key, meta[key]))


def read_hex(path):
    """Read a file written by write_hex back into a list of ints."""
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# SIGNAL GENERATOR

@dataclass
class PulsePair:
    """A DME pulse pair on one stream; time is the first pulse centre in samples."""
    stream: int
    time: float  # samples from the stream's first framed sample
    mode: int
    amplitude: float  # peak of each pulse
    phase: float = 0.0


def detector_threshold(amplitude):
    """THRESH between one pulse and a pair of pulses of about this peak amplitude.

    One pulse lifts the template L to at most 3.0 e and a pair lifts the pair
    metric to at least 5.2 e (e the peak energy), so 4 e keeps single pulses of
    a pair from being picked as pairs of the other mode.
    """
    return usat(round(4 * amplitude * amplitude / 65536), 19)


def pair_at(stream, symbol, position, mode, amplitude, phase=0.0):
    """A PulsePair whose first pulse is position half samples into a symbol."""
    return PulsePair(stream, symbol * SAMPLES_PER_SYMBOL + position / 2, mode, amplitude, phase)


INVERSE_ROOTS = [cmath.exp(2j * math.pi * e / 64) for e in range(64)]


class SignalGenerator:
    """Seeded QPSK OFDM streams through a channel, with DME pulse pairs and noise."""

    def __init__(self, seed, data_amplitude=256.0, noise_rms=0.0):
        self.random = random.Random(seed)
        self.data_amplitude = data_amplitude
        self.noise_rms = noise_rms

    def channel(self, taps=3):
        """H[stream][bin] as complex ints: a few decaying taps a stream, rms data_amplitude."""
        H = []
        for _ in range(STREAMS):
            gains = [complex(self.random.gauss(0, 1), self.random.gauss(0, 1)) * 0.5 ** tap
                     for tap in range(taps)]
            response = [sum(gain * cmath.exp(-2j * math.pi * k * tap / 64)
                            for tap, gain in enumerate(gains)) for k in range(64)]
            power = math.sqrt(sum(abs(value) ** 2 for value in response) / 64)
            scale = self.data_amplitude / power
            H.append([(round(value.real * scale), round(value.imag * scale)) for value in response])
        return H

    def qpsk(self):
        return [(self.random.choice((1, -1)), self.random.choice((1, -1))) if k in DATA_BINS
                else (0, 0) for k in range(64)]

    def symbol_samples(self, H, data):
        """75 floating-point samples (prefix first) of one stream's symbol."""
        spectrum = [complex(*cmul(H[k], data[k])) for k in range(64)]
        body = [sum(spectrum[k] * INVERSE_ROOTS[(k * t) % 64] for k in range(64))
                for t in range(64)]
        return body[64 - PREFIX:] + body

    def pulse_value(self, pair, t):
        value = 0j
        for centre in (pair.time, pair.time + MODE_SPAN[pair.mode] / 2):
            distance = t - centre
            if abs(distance) < 8 * PULSE_SIGMA:
                value += math.exp(-0.5 * (distance / PULSE_SIGMA) ** 2)
        return value * pair.amplitude * cmath.exp(1j * pair.phase)

    def samples(self, symbols, H, pulses=(), lead_in=0, data=None):
        """Interleaved (sos, stream, word) samples for a number of symbols.

        lead_in samples of noise come first with smp_sos low, so the block
        discards them. Returns (samples, data) with data[symbol][stream] the
        QPSK decisions c[k] that were sent.
        """
        if data is None:
            data = [[self.qpsk() for _ in range(STREAMS)] for _ in range(symbols)]
        streams = []
        for stream in range(STREAMS):
            values = []
            for symbol in range(symbols):
                values.extend(self.symbol_samples(H[stream], data[symbol][stream]))
            for pair in pulses:
                if pair.stream == stream:
                    start = max(0, int(pair.time - 8 * PULSE_SIGMA))
                    stop = min(len(values), int(pair.time + MODE_SPAN[pair.mode] / 2
                                                + 8 * PULSE_SIGMA) + 2)
                    for t in range(start, stop):
                        values[t] += self.pulse_value(pair, t)
            streams.append(values)

        sequence = []
        for number in range(lead_in):
            sequence.append((0, number % STREAMS, self.quantise(self.noise())))
        for n in range(symbols * SAMPLES_PER_SYMBOL):
            for stream in range(STREAMS):
                sos = int(stream == 0 and n % SAMPLES_PER_SYMBOL == 0)
                sequence.append((sos, stream, self.quantise(streams[stream][n] + self.noise())))
        return sequence, data

    def noise(self):
        if not self.noise_rms:
            return 0j
        return complex(self.random.gauss(0, self.noise_rms), self.random.gauss(0, self.noise_rms))

    @staticmethod
    def quantise(value):
        return pack_complex((sat16(round(value.real)), sat16(round(value.imag))))
