import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dme_pim_model as model


# CHECK FUNCTIONS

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


def floor_holds(rel):
    """True when every data bin reads 1 or more and every null bin 0."""
    return all((rel[k] >= 1) == (k in model.DATA_BINS) for k in range(64))


def test_reliability_floor_at_largest_shift():
    Y, H, pairs, gain, norms, _ = synthetic_lane_case(5, 2)
    first = model.lane_stream(Y, H, pairs, gain, *norms, 15, 31)
    second = model.lane_stream(Y, H, pairs, gain, *norms, 15, 31, revision=2)
    assert first.output.data == second.output.data
    assert [second.output.rel[k] for k in sorted(model.DATA_BINS)] == [1] * len(model.DATA_BINS)
    assert floor_holds(second.output.rel)


def test_floor_check_rejects_revision_1():
    Y, H, pairs, gain, norms, _ = synthetic_lane_case(5, 2)
    first = model.lane_stream(Y, H, pairs, gain, *norms, 15, 31)
    assert set(first.output.rel) == {0}
    assert not floor_holds(first.output.rel)


def test_reliability_of_each_revision():
    for d, shift, first, second in (((0, 0), 0, 0, 1), ((4095, -4096), 12, 0, 1),
                                    ((4096, -4096), 12, 1, 1), ((-5000, 300), 0, 255, 255),
                                    ((1 << 31, -(1 << 31)), 31, 1, 1), ((700, 900), 2, 175, 175)):
        assert model.reliability(d, shift) == first
        assert model.reliability(d, shift, revision=2) == second


def test_cancellation_check_rejects_wrong_positions():
    Y, H, pairs, gain, norms, clean = synthetic_lane_case(4, 3)
    moved = [model.Pair(pair.position + 9, pair.mode, 1, 1) for pair in pairs]
    result = model.lane_stream(Y, H, moved, gain, *norms, 15, 12)
    assert residual_energy(result.output.z, clean) > 0.5 * residual_energy(Y, clean)


# PULSES BETWEEN SAMPLES
# The pulses are drawn from their time-domain formula, not from the model's
# spectrum. Each pair has its first pulse on a whole sample of the prefix and
# its second half-way between two samples inside the window, so the lane fits
# the second alone (in1 = 0, in2 = 1). The estimates are 0, so the residual is
# Y itself.
PULSE_SIGMA_SAMPLES = 0.93


def pair_window(first, span, phase):
    """Window samples of a pair with positions in half samples and peaks of 20,000."""
    window = []
    for t in range(64):
        envelope = 0.0
        for centre in (first, first + span):
            offset = t - (centre - model.WINDOW_START) / 2
            envelope += PULSE_AMPLITUDE * math.exp(-offset ** 2 / (2 * PULSE_SIGMA_SAMPLES ** 2))
        window.append((round(envelope * math.cos(phase)), round(envelope * math.sin(phase))))
    return window


def port_energy(output):
    return sum(re * re + im * im for re, im in (model.unpack_complex(word, 12) for word in output.data))


def half_sample_removal_db(seed):
    """Energy removed at the bin port, over every mode and first sample 4 to 9."""
    rng = random.Random(seed)
    gain = model.gaussian_gain(PULSE_SIGMA_SAMPLES, 32000)
    settings = (0x0800, 0x0800, 3540, 15, 12)
    H = [(0, 0)] * 64
    before = 0
    after = 0
    for mode in (model.MODE_X, model.MODE_Y):
        for sample in range(4, 10):
            pair = model.Pair(2 * sample, mode, 0, 1)
            Y = model.fft64(pair_window(pair.position, pair.span, rng.uniform(0, 2 * math.pi)))
            before += port_energy(model.lane_stream(Y, H, [], gain, *settings).output)
            after += port_energy(model.lane_stream(Y, H, [pair], gain, *settings).output)
    return 10 * math.log10(before / after)


# The X pair whose second pulse lies half a sample into the window is cut at
# the window's start and loses only 13 dB. The first pulse's tail and the
# 12-bit port hold the others to 25 to 37 dB, and the sum is about 22.5 dB.
# A lane that takes the unsigned bin frequency removes none of it.
HALF_SAMPLE_MIN_DB = 15


def test_lane_cancels_pulses_between_samples():
    assert half_sample_removal_db(6) >= HALF_SAMPLE_MIN_DB


def test_half_sample_check_rejects_unsigned_frequency():
    signed_bin = model.signed_bin
    model.signed_bin = lambda k: k
    try:
        assert half_sample_removal_db(6) < HALF_SAMPLE_MIN_DB
    finally:
        model.signed_bin = signed_bin


# DETECTOR AND BLANKER

PULSE_AMPLITUDE = 20000


def quiet_run(pulses, symbols=3, num_lanes=4, lead_in=0, cfg=(), revision=1):
    generator = model.SignalGenerator(7, data_amplitude=0.0)
    H = [[(256, 0)] * 64 for _ in range(model.STREAMS)]
    samples, _ = generator.samples(symbols, H, pulses, lead_in=lead_in)
    block = model.DmePimModel(num_lanes, revision=revision)
    block.write_reg(model.REG_THRESH, model.detector_threshold(PULSE_AMPLITUDE))
    for addr, data in cfg:
        block.write_reg(addr, data)
    return block.run(samples, [model.estimate_set(0, H)]), samples


def pair_recorded(result, stream, symbol, expected):
    """True when the list of symbol for stream holds exactly the expected pair."""
    found = [write.pair for write in result.pair_writes
             if write.stream == stream and write.symbol == symbol and not write.dropped]
    return [(pair.position, pair.mode, pair.in1, pair.in2) for pair in found] == [expected]


def test_pair_straddling_boundary_in_both_lists():
    pulse = model.pair_at(5, 1, -10, model.MODE_Y, PULSE_AMPLITUDE)
    result, _ = quiet_run([pulse])
    assert pair_recorded(result, 5, 0, (140, model.MODE_Y, 1, 0))
    assert pair_recorded(result, 5, 1, (-10, model.MODE_Y, 0, 1))
    assert [pair.position for pair in result.symbols[0].pairs[5]] == [140]
    assert [pair.position for pair in result.symbols[1].pairs[5]] == [-10]
    assert all(not result.symbols[0].pairs[s] for s in range(model.STREAMS) if s != 5)
    assert result.status == 0


def test_straddle_check_rejects_pair_inside_symbol():
    pulse = model.pair_at(5, 1, 30, model.MODE_Y, PULSE_AMPLITUDE)
    result, _ = quiet_run([pulse])
    assert not pair_recorded(result, 5, 0, (140, model.MODE_Y, 1, 0))
    assert pair_recorded(result, 5, 1, (30, model.MODE_Y, 1, 1))


def test_pair_in_prefix_only_goes_to_earlier_list():
    pulse = model.pair_at(2, 1, -40, model.MODE_X, PULSE_AMPLITUDE)
    result, _ = quiet_run([pulse])
    assert pair_recorded(result, 2, 0, (110, model.MODE_X, 1, 1))
    assert not [write for write in result.pair_writes if write.symbol == 1]


def test_blanked_samples_are_zero():
    pulse = model.pair_at(9, 1, 60, model.MODE_X, PULSE_AMPLITUDE)
    result, _ = quiet_run([pulse], cfg=[(model.REG_BLANK, 4)])
    buffer = result.symbols[1].time_buffer[9]
    first = (60 - 2 * model.PREFIX) // 2
    second = (60 + 15 - 2 * model.PREFIX) // 2
    for index in (first - 2, first, first + 2, second - 1, second, second + 2):
        assert buffer[index] == (0, 0)
    assert buffer[first + 4] != (0, 0)


def test_seventh_pair_overflows():
    pulses = [model.pair_at(4, 1, 24 + 20 * number, model.MODE_X, PULSE_AMPLITUDE)
              for number in range(7)]
    result, _ = quiet_run(pulses)
    kept = [write for write in result.pair_writes if write.stream == 4 and not write.dropped]
    dropped = [write for write in result.pair_writes if write.dropped]
    assert len(kept) == 6 and len(dropped) >= 1
    assert result.status == model.STATUS_PAIR_OVF


def test_detector_disabled_picks_nothing():
    pulse = model.pair_at(1, 1, 60, model.MODE_X, PULSE_AMPLITUDE)
    result, _ = quiet_run([pulse], cfg=[(model.REG_CTRL, 0)])
    assert result.pair_writes == []


# FRAMING, ORDER AND REGISTERS

def test_lead_in_is_discarded_and_frame_errors_are_flagged():
    result, samples = quiet_run([], lead_in=5)
    assert result.discarded == 5 and result.status == 0 and len(result.symbols) == 2

    block = model.DmePimModel()
    broken = list(samples)
    sos, stream, data = broken[5 + 40]
    broken[5 + 40] = (sos, (stream + 1) % 16, data)
    H = [[(256, 0)] * 64 for _ in range(model.STREAMS)]
    bad = block.run(broken, [model.estimate_set(0, H)])
    assert bad.status == model.STATUS_FRAME_ERR
    assert len(bad.frame_errors) == 1


def test_output_order_bin_major_then_lane():
    for num_lanes in (4, 6, 1):
        result, _ = quiet_run([], symbols=2, num_lanes=num_lanes)
        words = result.outputs
        assert len(words) == 1024
        rounds = -(-16 // num_lanes)
        expected = [(r * num_lanes + lane, k) for r in range(rounds) for k in range(64)
                    for lane in range(num_lanes) if r * num_lanes + lane < 16]
        assert [(word.stream, word.index) for word in words] == expected


def test_estimate_sets_switch_on_their_symbol():
    generator = model.SignalGenerator(8)
    first = generator.channel()
    second = [[(-re, -im) for re, im in row] for row in first]
    samples, _ = generator.samples(4, first)
    block = model.DmePimModel()
    result = block.run(samples, [model.estimate_set(0, first), model.estimate_set(2, second)])
    assert [trace.estimate_set for trace in result.symbols] == [0, 0, 1]
    with_first = result.symbols[1].lanes[0].output.decisions
    with_second = result.symbols[2].lanes[0].output.decisions
    assert sum(1 for k in model.DATA_BINS if with_second[k] == with_first[k]) < 40


def test_revision_2_changes_only_zero_reliability():
    pulse = model.pair_at(2, 1, 30, model.MODE_X, PULSE_AMPLITUDE)
    shifts = [(model.REG_SHIFTS, 0x100F)]
    first, _ = quiet_run([pulse], symbols=2, cfg=shifts)
    second, _ = quiet_run([pulse], symbols=2, cfg=shifts, revision=2)
    assert len(first.outputs) == len(second.outputs) == 1024
    data_rel = {word.rel for word in first.outputs if word.index in model.DATA_BINS}
    assert data_rel == {0, 1}
    for old, new in zip(first.outputs, second.outputs):
        assert (old.stream, old.index, old.data) == (new.stream, new.index, new.data)
        if old.index in model.DATA_BINS:
            assert new.rel == max(1, old.rel)
        else:
            assert old.rel == new.rel == 0


def test_floor_through_shifts_register():
    pulse = model.pair_at(2, 1, 30, model.MODE_X, PULSE_AMPLITUDE)
    shifts = [(model.REG_SHIFTS, 0x1F0F)]
    for revision, data_rel in ((1, {0}), (2, {1})):
        result, _ = quiet_run([pulse], symbols=2, cfg=shifts, revision=revision)
        assert {word.rel for word in result.outputs if word.index in model.DATA_BINS} == data_rel
        assert {word.rel for word in result.outputs if word.index not in model.DATA_BINS} == {0}


def test_id_word_of_each_revision():
    assert model.Registers(4).read(model.REG_ID) == 0x504D0104
    assert model.Registers(4, revision=2).read(model.REG_ID) == 0x504D0204
    assert model.DmePimModel(1, revision=2).read_reg(model.REG_ID) == 0x504D0201
    for revision in (0, 3):
        try:
            model.Registers(4, revision)
        except ValueError:
            continue
        raise AssertionError("revision %d was accepted" % revision)


def test_registers():
    regs = model.Registers(6)
    assert regs.read(model.REG_ID) == 0x504D0106
    assert regs.read(model.REG_SHIFTS) == 0x0C0F
    regs.write(model.REG_CLIP, 0xFFFFFFFF)
    assert regs.read(model.REG_CLIP) == 0x7FFF
    regs.status = 3
    regs.write(model.REG_STATUS, 1)
    assert regs.read(model.REG_STATUS) == 2
    regs.write(0x3FF, 5)
    assert regs.read(0x3FF) == 0


# VECTOR FILES

def test_write_case_formats(tmp_path=None):
    import tempfile
    folder = str(tmp_path) if tmp_path is not None else tempfile.mkdtemp()
    generator = model.SignalGenerator(9)
    H = generator.channel()
    samples, _ = generator.samples(2, H, [model.pair_at(3, 1, 40, model.MODE_X, 20000)])
    block = model.DmePimModel()
    cfg = [(model.REG_THRESH, model.detector_threshold(20000))]
    for addr, data in cfg:
        block.write_reg(addr, data)
    sets = [model.estimate_set(0, H)]
    result = block.run(samples, sets)
    model.write_case(folder, cfg, samples, sets, result.outputs, {"status": "%08x" % result.status})

    widths = {"cfg.hex": 11, "smp.hex": 10, "est.hex": 11, "exp.hex": 11, "counts.hex": 8}
    for name, width in widths.items():
        with open(os.path.join(folder, name)) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("//") and "model/dme_pim_model.py" in lines[0]
        assert all(len(line) == width for line in lines[1:])
    counts = model.read_hex(os.path.join(folder, "counts.hex"))
    assert counts == [1, len(samples), 1024, 1024]
    est = model.read_hex(os.path.join(folder, "est.hex"))
    assert [word >> 42 for word in est].count(1) == 1 and est[-1] >> 42 == 1
    exp = model.read_hex(os.path.join(folder, "exp.hex"))
    assert exp[1] >> 32 == (1 << 6) | 0
    assert (exp[70] >> 24) & 0xFF == result.outputs[70].rel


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
