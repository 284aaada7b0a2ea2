# ============================================================================
# test_conv_model.py : tests of the reference model
# ============================================================================
import math
import os
import pathlib

# Pin the BLAS thread pool before numpy starts it. The model makes no BLAS call.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import conv_model as model
import gen_cases

CASES          = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_SCALE_MAX = (1 << 23) - 1
FULL_SCALE_MIN = -(1 << 23)
TWIDDLE_ERROR  = math.sqrt(0.5)


def spaced(channel, samples, spacing=51, start=0):
    return [(start + spacing * n, channel, int(v)) for n, v in enumerate(samples)]


def run_channel(taps, samples, partitions, shift=0):
    engine = model.Engine({0: taps}, enable=1, shift=shift, partitions=partitions)
    return engine.run(spaced(0, samples))


# ============================================================================
# Twiddles and FFT engine
# ============================================================================
def slow_engine(real, imag, inverse):
    size = model.FFT_SIZE
    table = [(int(c), int(s)) for c, s in model.TWIDDLE]
    scale = model.INVERSE_SCALE if inverse else model.FORWARD_SCALE
    shift = model.TWIDDLE_BITS + scale
    out_real, out_imag = [], []
    for k in range(size):
        acc_real = acc_imag = 0
        for n in range(size):
            c, s = table[n * k % size]
            if not inverse:
                s = -s
            acc_real += int(real[n]) * c - int(imag[n]) * s
            acc_imag += int(real[n]) * s + int(imag[n]) * c
        out_real.append(model.saturate((acc_real + (1 << (shift - 1))) >> shift, 32))
        out_imag.append(model.saturate((acc_imag + (1 << (shift - 1))) >> shift, 32))
    return out_real, out_imag


def test_twiddle_table():
    table = model.TWIDDLE
    assert tuple(table[0]) == (1 << 30, 0)
    assert tuple(table[256]) == (0, 1 << 30)
    assert tuple(table[512]) == (-(1 << 30), 0)
    for m in range(1, model.FFT_SIZE):
        assert table[model.FFT_SIZE - m, 0] == table[m, 0]
        assert table[model.FFT_SIZE - m, 1] == -table[m, 1]

    lines = (CASES / "twiddle.hex").read_text().splitlines()
    assert lines[0].startswith("//") and len(lines) == 1 + model.FFT_SIZE
    for m, line in enumerate(lines[1:]):
        assert model.wrap(int(line[:8], 16), 32) == table[m, 0]
        assert model.wrap(int(line[8:], 16), 32) == table[m, 1]


@pytest.mark.parametrize("inverse", [False, True])
def test_fft_engine_matches_big_integers(inverse):
    # Extreme values aligned with the twiddles drive the sums past 2^71 and saturate some outputs.
    rng = np.random.default_rng(7)
    real = rng.integers(-2**31, 2**31, model.FFT_SIZE)
    imag = rng.integers(-2**31, 2**31, model.FFT_SIZE)
    negative_sine = model.TWIDDLE[64:, 1] < 0
    real[64:] = np.where(model.TWIDDLE[64:, 0] < 0, 2**31 - 1, -2**31)
    imag[64:] = np.where(negative_sine == inverse, -2**31, 2**31 - 1)
    fast_real, fast_imag = model.fft_engine(real, imag, inverse)
    slow_real, slow_imag = slow_engine(real, imag, inverse)
    assert fast_real.tolist() == slow_real
    assert fast_imag.tolist() == slow_imag
    assert max(abs(v) for v in slow_real + slow_imag) >= 2**31 - 1


# ============================================================================
# Head
# ============================================================================
def test_head_partials_against_direct_convolution():
    rng = np.random.default_rng(11)
    taps = rng.integers(-2**23, 2**23, model.HEAD_TAPS).tolist()
    samples = rng.integers(-2**23, 2**23, 600).tolist()
    partials = model.head_partials(samples, taps)
    for n in range(0, 600, 7):
        for k in range(model.CLUSTERS):
            expected = 0
            for i in range(model.TAPS_PER_CLUSTER):
                m = n - model.TAPS_PER_CLUSTER * k - i
                if m >= 0:
                    expected += taps[model.TAPS_PER_CLUSTER * k + i] * samples[m]
            assert int(partials[k, n]) == expected


def test_tap_zero_impulse_on_every_channel():
    rng = np.random.default_rng(12)
    taps = {c: [0] * model.HEAD_TAPS for c in range(model.CHANNELS)}
    for c in range(model.CHANNELS):
        taps[c][0] = int(rng.integers(-2**23, 2**23))
    stream = []
    for burst in range(4):
        start = burst * 900
        stream += [(start + c, c, int(rng.integers(-2**23, 2**23))) for c in range(model.CHANNELS)]
    outcome = model.Engine(taps, enable=0xFFFF, shift=0).run(stream)
    assert all(outcome.accepted) and len(outcome.results) == len(stream)

    data = {(cycle + model.LATENCY_CYCLES, channel): value for cycle, channel, value in stream}
    for result in outcome.results:
        assert result.partials[1:] == (0, 0, 0)
        assert result.total == taps[result.channel][0] * data[(result.cycle, result.channel)]


# ============================================================================
# Whole output
# ============================================================================
def tail_error_bound(samples, taps, partitions, block):
    # Worst-case error of one output block in units of the inverse output, from the engine's
    # rounding and the twiddles' quantization.
    block_real, block_imag = model.input_blocks(samples, block - 1)
    spectrum_real, spectrum_imag = model.filter_spectra(taps, partitions)
    y_real, y_imag, _ = model.output_spectrum(block_real, block_imag, spectrum_real, spectrum_imag,
                                           block, partitions)
    weight = np.full(model.BINS, 2.0)
    weight[[0, model.BINS - 1]] = 1.0

    product_error = np.zeros(model.BINS)
    for p in range(1, partitions + 1):
        j = block - 2 * p + 1
        if j < 1:
            break
        window = np.abs(np.asarray(samples[max(0, 256 * j - 1024):256 * j], dtype=float)).sum()
        h_sum = np.abs(np.asarray(taps[512 * p:512 * (p + 1)], dtype=float)).sum()
        x_error = TWIDDLE_ERROR + window * TWIDDLE_ERROR / 2**33
        h_error = TWIDDLE_ERROR + h_sum * TWIDDLE_ERROR / 2**33
        x_size = np.hypot(block_real[:, j - 1], block_imag[:, j - 1])
        h_size = np.hypot(spectrum_real[p - 1], spectrum_imag[p - 1])
        product_error += (x_error * h_size + (x_size + x_error) * h_error) / 2**16

    y_size = np.hypot(y_real, y_imag)
    return (0.5 + (weight * y_size).sum() * TWIDDLE_ERROR / 2**40
            + ((TWIDDLE_ERROR + product_error) * weight).sum() / model.FFT_SIZE)


def test_output_against_float_convolution():
    rng = np.random.default_rng(21)
    partitions = 2
    length = model.HEAD_TAPS + model.PARTITION_TAPS * partitions
    taps = np.round(rng.integers(-2**20, 2**20, length) * np.exp(-np.arange(length) / 500))
    taps = taps.astype(np.int64).tolist()
    samples = rng.integers(-2**23, 2**23, 1200).tolist()

    outcome = run_channel(taps, samples, partitions)
    assert outcome.y_saturated == 0
    total = np.array([float(r.total) for r in outcome.results])
    reference = np.convolve(np.array(samples, dtype=float), np.array(taps, dtype=float))[:1200]
    error = np.abs(total - reference)

    assert error[:512].max() == 0
    for block in range(2, 1200 // 256 + 1):
        bound = tail_error_bound(samples, taps, partitions, block) * 2**22 + 1e3
        part = error[256 * block:256 * (block + 1)]
        assert part.max() <= bound, (block, part.max() / 2**22, bound / 2**22)
        assert bound < 1e-4 * np.std(reference[256 * block:256 * (block + 1)])
    assert all(r.revision_a == model.saturate(r.total, 24) for r in outcome.results)


def test_impulse_across_tap_511():
    taps = [0] * (model.HEAD_TAPS + model.PARTITION_TAPS)
    marked = {0: 3824753, 510: 1000001, 511: -3000003, 512: FULL_SCALE_MAX, 513: -3000003,
              514: 5555555, 1023: 123456}
    for tap, value in marked.items():
        taps[tap] = value
    samples = [FULL_SCALE_MIN] + [0] * 1099
    results = run_channel(taps, samples, 1, shift=23).results

    for n in range(model.HEAD_TAPS):
        assert results[n].tail == 0
        assert results[n].revision_a == -taps[n]
    assert results[511].partials == (0, 0, 0, FULL_SCALE_MIN * taps[511])

    # The tail sample has 2^22 steps, so the output is within one step of the tap.
    for n in range(model.HEAD_TAPS, 1100):
        assert sum(results[n].partials) == 0
        assert results[n].tail % (1 << model.TAIL_SHIFT) == 0
        tap = taps[n] if n < len(taps) else 0
        assert abs(results[n].revision_a - model.saturate(-tap, 24)) <= 1, n
    assert results[512].tail < 0 and results[513].tail > 0


def test_full_scale_dc():
    head = [1 << 13] * model.HEAD_TAPS
    gain_eighth = head + [1 << 11] * model.PARTITION_TAPS
    for level in (FULL_SCALE_MIN, FULL_SCALE_MAX):
        outcome = run_channel(gain_eighth, [level] * 1300, 1, shift=23)
        assert outcome.y_saturated == 0
        for result in outcome.results[1280:]:
            assert abs(result.tail - level * (1 << 20)) <= 1 << model.TAIL_SHIFT
            assert abs(result.revision_a - ((level * ((1 << 22) + (1 << 20))) >> 23)) <= 1

    # Negative full scale is exact: Y[0] lands on -2^31 without saturating.
    outcome = run_channel(gain_eighth, [FULL_SCALE_MIN] * 1300, 1, shift=23)
    assert all(r.tail == FULL_SCALE_MIN * (1 << 20) for r in outcome.results[1280:])
    assert all(r.revision_a == -5 * (1 << 20) for r in outcome.results[1280:])

    _, spectra_by_block, _ = model.tail_samples([FULL_SCALE_MIN] * 1300,
                                             model.filter_spectra(gain_eighth, 1), 1)
    assert spectra_by_block[5][0][0] == -2**31

    gain_one = head + [1 << 14] * model.PARTITION_TAPS
    outcome = run_channel(gain_one, [FULL_SCALE_MAX] * 600, 1, shift=23)
    assert outcome.y_saturated > 0
    assert outcome.results[520].tail < 0


def test_conjugate_saturates():
    real, imag = model.inverse_request(np.zeros(model.BINS, dtype=np.int64),
                                       np.full(model.BINS, -2**31, dtype=np.int64))
    assert imag[1] == -2**31 and imag[model.FFT_SIZE - 1] == 2**31 - 1


def test_no_tail_without_partitions():
    rng = np.random.default_rng(31)
    taps = rng.integers(-2**20, 2**20, model.HEAD_TAPS + model.PARTITION_TAPS).tolist()
    outcome = run_channel(taps, rng.integers(-2**23, 2**23, 800).tolist(), 0)
    assert all(r.tail == 0 for r in outcome.results)


# ============================================================================
# Combiner revisions
# ============================================================================
@pytest.mark.parametrize("shift", [1, 4, 23, 40])
def test_revision_b_rounding(shift):
    half = 1 << (shift - 1)
    unit = 1 << shift
    cases = [(unit + half, 2), (2 * unit + half, 2), (-unit - half, -2), (-2 * unit - half, -2),
             (2 * unit + half + 1, 3), (half - 1, 0), (-half, 0), (-half - 1, -1),
             (FULL_SCALE_MAX * unit + half, FULL_SCALE_MAX),
             ((FULL_SCALE_MAX - 1) * unit + half, FULL_SCALE_MAX - 1),
             (FULL_SCALE_MIN * unit - half, FULL_SCALE_MIN),
             ((FULL_SCALE_MIN - 1) * unit - half, FULL_SCALE_MIN)]
    for total, expected in cases:
        assert model.output_revision_b(total, shift) == expected, (total, shift)


def test_revision_a_floor_and_saturation():
    assert model.output_revision_a(-1, 23) == -1
    assert model.output_revision_a((1 << 23) - 1, 23) == 0
    assert model.output_revision_a(-(1 << 23), 23) == -1
    assert model.output_revision_a(1 << 46, 23) == FULL_SCALE_MAX
    assert model.output_revision_a(-(1 << 58), 0) == FULL_SCALE_MIN
    assert model.output_revision_b(5, 0) == 5
    assert model.output_revision_b(-(1 << 30), 0) == FULL_SCALE_MIN


# ============================================================================
# Port timing
# ============================================================================
def test_in_flight_rule():
    taps = {5: [1] + [0] * (model.HEAD_TAPS - 1)}
    stream = [(cycle, 5, cycle + 1) for cycle in range(17)]
    stream += [(799, 5, 100), (800, 5, 101), (900, 6, 102)]
    stream += [(2000 + 47 * i, 5, 200 + i) for i in range(17)]
    outcome = model.Engine(taps, enable=1 << 5, shift=0).run(stream)

    expected = [True] * 16 + [False, False, True, False] + [True] * 16 + [False]
    assert outcome.accepted == expected
    assert outcome.drop_count == 4

    accepted = [s for s, flag in zip(stream, expected) if flag]
    assert [r.cycle for r in outcome.results] == [c + model.LATENCY_CYCLES for c, _, _ in accepted]
    assert [r.revision_a for r in outcome.results] == [d for _, _, d in accepted]
    assert [r.count for r in outcome.results] == list(range(len(accepted)))


def test_reset_clear_and_reactivation():
    taps = {3: [1, 1] + [0] * (model.HEAD_TAPS - 2)}
    stream = [(0, 3, 1), (10, 3, 2), (20, 3, 3), (30, 3, 4), (40, 3, 5), (47, 3, 9), (50, 3, 6),
              (60, 3, 7)]
    engine = model.Engine(taps, shift=0, reset_end=15, clear_end=25,
                          activations={3: [(0, 45), (50, 1000)]})
    outcome = engine.run(stream)
    assert outcome.accepted == [False, False, False, True, True, False, True, True]
    assert outcome.drop_count == 2
    assert [(r.count, r.revision_a) for r in outcome.results] == [(0, 4), (1, 9), (0, 6), (1, 13)]


def test_count_wraps_at_256():
    taps = {0: [1] + [0] * (model.HEAD_TAPS - 1)}
    outcome = model.Engine(taps, enable=1, shift=0).run(spaced(0, range(300)))
    assert [r.count for r in outcome.results][254:258] == [254, 255, 0, 1]


# ============================================================================
# Vectors
# ============================================================================
def test_filter_word_layout():
    real = np.array([[1, -2], [3, 4]]).T
    imag = np.array([[-1, 5], [0, -7]]).T
    words = dict(model.filter_words(2, (real, imag)))
    assert words[((2 * 513 + 0) * 2 + 0) * 8] == 0xFFFFFFFF_00000001
    assert words[((2 * 513 + 1) * 2 + 1) * 8] == 0xFFFFFFF9_00000004
    assert words[((2 * 513 + 0) * 2 + 1) * 8] == 0x00000005_FFFFFFFE
    assert words[((2 * 513 + 1) * 2 + 0) * 8] == 0x00000000_00000003
    assert sorted(words) == [(2 * 513 * 2 + i) * 8 for i in range(4)]


def test_vectors_are_current(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    gen_cases.write_twiddle()
    gen_cases.workload()
    gen_cases.impulse()
    gen_cases.dc_fullscale()
    gen_cases.same_channel()
    gen_cases.random_case()
    for path in tmp_path.rglob("*"):
        if path.is_file():
            committed = CASES / path.relative_to(tmp_path)
            assert committed.read_text() == path.read_text(), str(committed)
