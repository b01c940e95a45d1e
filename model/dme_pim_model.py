"""Bit-exact reference model of the dme_pim block; complex values are (re, im) int tuples."""

import math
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


def phase_sum(pair, k):
    """The lane's phase term F for bin k, 17-bit signed per component."""
    real = 0
    imag = 0
    if pair.in1:
        n1 = (k * (pair.position - WINDOW_START)) % 128
        real += PHASE_COS[n1]
        imag -= PHASE_SIN[n1]
    if pair.in2:
        n2 = (k * (pair.position + pair.span - WINDOW_START)) % 128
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


def lane_stream(Y, H, pairs, gain, norm_x, norm_y, norm_1, proj_shift, rel_shift):
    """Run the four iterations and the output pass of one stream.

    Y and H are 64 complex ints (FFT bins and channel estimates), pairs is a
    list of up to six Pairs or pair words, gain the 33 GAIN registers or the
    64-entry table. Returns a LaneResult whose iterations[i-1] holds the
    decisions, residual, projection sums and amplitudes of iteration i.
    """
    if len(Y) != 64 or len(H) != 64:
        raise ValueError("lane_stream takes 64 bins and 64 estimates")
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
            rel.append(usat(min(abs(product[0]), abs(product[1])) >> rel_shift, 8))
        else:
            rel.append(0)
    result.output = LaneOutput(z, d_values, decisions, data, rel)
    return result


# GAIN AND NORM HELPERS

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
