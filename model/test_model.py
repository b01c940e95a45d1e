import cmath
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_pim_model as model


# CHECK HELPERS

def dft_error(samples, bins):
    """Largest distance of bins from the exact DFT of samples divided by 64."""
    worst = 0.0
    for k in range(64):
        exact = sum(complex(*samples[t]) * cmath.exp(-2j * cmath.pi * t * k / 64)
                    for t in range(64)) / 64
        worst = max(worst, abs(exact - complex(*bins[k])))
    return worst


def random_samples(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(64)]


def residual_energy(bins, truth):
    return sum((bins[k][0] - truth[k][0]) ** 2 + (bins[k][1] - truth[k][1]) ** 2
               for k in sorted(model.DATA_BINS))


# FFT

def test_twiddle_values():
    assert model.twiddle(0) == (16384, 0)
    assert model.twiddle(8) == (11585, -11585)
    assert model.twiddle(16) == (0, -16384)
    assert model.phase_rom(32) == (0, 16384)


def test_fft_matches_dft():
    rng = random.Random(1)
    for amplitude in (100, 4000, 32767):
        samples = random_samples(rng, amplitude)
        assert dft_error(samples, model.fft64(samples)) < 4.0


def test_fft_check_rejects_bad_bins():
    rng = random.Random(2)
    samples = random_samples(rng, 4000)
    bins = model.fft64(samples)
    bins[5] = (bins[5][0] + 20, bins[5][1])
    assert dft_error(samples, bins) > 4.0

    swapped = model.fft64(samples)
    swapped[1], swapped[32] = swapped[32], swapped[1]
    assert dft_error(samples, swapped) > 4.0


def test_fft_impulse_and_tone():
    impulse = [(0, 0)] * 64
    impulse[0] = (6400, -3200)
    assert model.fft64(impulse) == [(100, -50)] * 64

    tone = [(round(12000 * cmath.cos(2 * cmath.pi * 3 * t / 64).real), 0) for t in range(64)]
    bins = model.fft64(tone)
    assert abs(bins[3][0] - 6000) <= 3 and abs(bins[61][0] - 6000) <= 3


# PAIR WORDS

def test_pair_word_round_trip():
    pair = model.Pair(position=-37, mode=model.MODE_Y, in1=0, in2=1, amplitude=0xBEEF)
    word = model.encode_pair(pair)
    assert word >> 28 == 0
    assert model.decode_pair(word) == pair


# LANE

def synthetic_lane_case(seed, pair_count):
    rng = random.Random(seed)
    gain = model.gaussian_gain()
    norms = model.suggest_norms(gain, 15)
    H = [(rng.randint(150, 400) * rng.choice((1, -1)), rng.randint(-300, 300)) for _ in range(64)]
    symbols = [(rng.choice((1, -1)), rng.choice((1, -1))) if k in model.DATA_BINS else (0, 0)
               for k in range(64)]
    clean = [model.cmul(H[k], symbols[k]) for k in range(64)]

    pairs = []
    used = set()
    while len(pairs) < pair_count:
        position = rng.randint(22, 100)
        if position in used:
            continue
        used.add(position)
        pairs.append(model.Pair(position, rng.randint(0, 1), 1, 1))

    Y = list(clean)
    for pair in pairs:
        spectrum = model.pair_spectrum(pair, gain)
        amplitude = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
        for k in range(64):
            product = model.cmul(amplitude, spectrum[k])
            Y[k] = model.csat16((Y[k][0] + (product[0] >> 15), Y[k][1] + (product[1] >> 15)))
    return Y, H, pairs, gain, norms, clean


def test_lane_without_pairs_only_decides():
    Y, H, _, gain, norms, clean = synthetic_lane_case(3, 0)
    result = model.lane_stream(Y, H, [], gain, *norms, 15, 12)
    assert all(step.amplitudes == [] for step in result.iterations)
    assert result.output.z == Y
    for k in range(64):
        if k not in model.DATA_BINS:
            assert result.output.rel[k] == 0
            assert result.output.decisions[k] == (0, 0)


def test_lane_cancellation_lowers_residual():
    Y, H, pairs, gain, norms, clean = synthetic_lane_case(4, 3)
    result = model.lane_stream(Y, H, pairs, gain, *norms, 15, 12)
    before = residual_energy(Y, clean)
    after = residual_energy(result.output.z, clean)
    assert after < 0.5 * before


def test_cancellation_check_rejects_wrong_positions():
    Y, H, pairs, gain, norms, clean = synthetic_lane_case(4, 3)
    moved = [model.Pair(pair.position + 9, pair.mode, 1, 1) for pair in pairs]
    result = model.lane_stream(Y, H, moved, gain, *norms, 15, 12)
    assert residual_energy(result.output.z, clean) > 0.5 * residual_energy(Y, clean)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
