# ============================================================================
# conv_model.py : bit-exact reference model of the engine
# ============================================================================
import math
import os
from collections import deque
from dataclasses import dataclass

# Pin the BLAS thread pool before numpy starts it. The model makes no BLAS call.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# ============================================================================
# Sizes
# ============================================================================
CHANNELS         = 16
CLUSTERS         = 4
TAPS_PER_CLUSTER = 128
HEAD_TAPS        = CLUSTERS * TAPS_PER_CLUSTER
SAMPLE_BITS      = 24
ACC_BITS         = 56
COUNT_BITS       = 8
LATENCY_CYCLES   = 800
IN_FLIGHT_MAX    = 16
MAX_PARTITIONS   = 187
FFT_SIZE         = 1024
HOP              = 256
BINS             = 513
PARTITION_TAPS   = 512
TWIDDLE_BITS     = 30
FORWARD_SCALE    = 3
INVERSE_SCALE    = 10
SPECTRUM_SHIFT   = 16
TAIL_SHIFT       = 22
RESET_SHIFT      = 23


# ============================================================================
# Integer arithmetic
# ============================================================================
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def saturate_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# ============================================================================
# Head
# ============================================================================
def head_partials(samples, taps):
    samples = np.asarray(samples, dtype=np.int64)
    count = len(samples)
    partials = np.zeros((CLUSTERS, count), dtype=np.int64)
    for k in range(CLUSTERS):
        cluster_taps = np.zeros(TAPS_PER_CLUSTER * (k + 1), dtype=np.int64)
        cluster_taps[TAPS_PER_CLUSTER * k:] = taps[TAPS_PER_CLUSTER * k:TAPS_PER_CLUSTER * (k + 1)]
        partials[k] = np.convolve(samples, cluster_taps)[:count]
    return partials


# ============================================================================
# Twiddle table and FFT engine
# ============================================================================
TWIDDLE = np.array([(round(2**TWIDDLE_BITS * math.cos(2 * math.pi * m / FFT_SIZE)),
                     round(2**TWIDDLE_BITS * math.sin(2 * math.pi * m / FFT_SIZE)))
                    for m in range(FFT_SIZE)], dtype=np.int64)

_PHASE  = np.outer(np.arange(FFT_SIZE), np.arange(FFT_SIZE)) % FFT_SIZE
_COSINE = TWIDDLE[:, 0][_PHASE]
_SINE   = TWIDDLE[:, 1][_PHASE]


def _exact_product(matrix, vector):
    # Split the 32-bit operand so that each int64 sum stays below 2^57.
    high = vector >> 16
    low  = vector & 0xFFFF
    return (matrix @ high).astype(object) * 65536 + (matrix @ low).astype(object)


def engine_round(acc, scale):
    bias = 1 << (TWIDDLE_BITS - 1 + scale)
    return saturate_array((acc + bias) >> (TWIDDLE_BITS + scale), 32).astype(np.int64)


def fft_engine(real, imag, inverse):
    # Each column is one job. A 1-D input is a single job.
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    sign = 1 if inverse else -1

    acc_real = _exact_product(_COSINE, real) - sign * _exact_product(_SINE, imag)
    acc_imag = _exact_product(_COSINE, imag) + sign * _exact_product(_SINE, real)

    scale = INVERSE_SCALE if inverse else FORWARD_SCALE
    return engine_round(acc_real, scale), engine_round(acc_imag, scale)


# ============================================================================
# Tail
# ============================================================================
def filter_spectra(taps, partitions):
    taps = np.asarray(taps, dtype=np.int64)
    real = np.zeros((FFT_SIZE, partitions), dtype=np.int64)
    for p in range(1, partitions + 1):
        segment = taps[PARTITION_TAPS * p:PARTITION_TAPS * (p + 1)]
        real[:len(segment), p - 1] = segment

    out_real, out_imag = fft_engine(real, np.zeros_like(real), inverse=False)
    return out_real[:BINS].T.copy(), out_imag[:BINS].T.copy()


def input_blocks(samples, last_block):
    # Block j holds x[256j - 1024 .. 256j - 1], with silence before the first sample.
    silence = FFT_SIZE - HOP
    padded = np.zeros(silence + HOP * last_block, dtype=np.int64)
    padded[silence:silence + len(samples)] = np.asarray(samples, dtype=np.int64)[:HOP * last_block]
    real = np.stack([padded[HOP * (j - 1):HOP * (j - 1) + FFT_SIZE]
                     for j in range(1, last_block + 1)], axis=1)

    out_real, out_imag = fft_engine(real, np.zeros_like(real), inverse=False)
    return out_real[:BINS], out_imag[:BINS]


def output_spectrum(block_real, block_imag, spectrum_real, spectrum_imag, block, partitions):
    acc_real = np.zeros(BINS, dtype=object)
    acc_imag = np.zeros(BINS, dtype=object)
    for p in range(1, partitions + 1):
        j = block - 2 * p + 1
        if j < 1:
            break
        x_real = block_real[:, j - 1].astype(object)
        x_imag = block_imag[:, j - 1].astype(object)
        h_real = spectrum_real[p - 1].astype(object)
        h_imag = spectrum_imag[p - 1].astype(object)
        acc_real += x_real * h_real - x_imag * h_imag
        acc_imag += x_real * h_imag + x_imag * h_real

    bias = 1 << (SPECTRUM_SHIFT - 1)
    scaled = np.concatenate([(acc_real + bias) >> SPECTRUM_SHIFT, (acc_imag + bias) >> SPECTRUM_SHIFT])
    clipped = int(np.sum((scaled > 2**31 - 1) | (scaled < -2**31)))
    y_real, y_imag = np.split(saturate_array(scaled, 32).astype(np.int64), 2)
    return y_real, y_imag, clipped


def inverse_request(y_real, y_imag):
    # The conjugate saturates, so an imaginary part of -2^31 is sent as 2^31 - 1 and not wrapped.
    mirror = np.arange(BINS, FFT_SIZE)
    real = np.concatenate([y_real, y_real[FFT_SIZE - mirror]])
    imag = np.concatenate([y_imag, saturate_array(-y_imag[FFT_SIZE - mirror], 32)])
    return real, imag


def tail_samples(samples, spectra, partitions):
    # Returns the tail sample of every input sample, the Y spectra by block and the number of
    # saturated Y parts.
    count = len(samples)
    tail = [0] * count
    spectra_by_block = {}
    clipped = 0
    last_block = (count - 1) // HOP
    if partitions == 0 or last_block < 2:
        return tail, spectra_by_block, clipped

    spectrum_real, spectrum_imag = spectra
    block_real, block_imag = input_blocks(samples, last_block - 1)

    # Inverse jobs
    request_real = np.zeros((FFT_SIZE, last_block - 1), dtype=np.int64)
    request_imag = np.zeros((FFT_SIZE, last_block - 1), dtype=np.int64)
    for b in range(2, last_block + 1):
        y_real, y_imag, block_clipped = output_spectrum(block_real, block_imag, spectrum_real,
                                                        spectrum_imag, b, partitions)
        spectra_by_block[b] = (y_real, y_imag)
        clipped += block_clipped
        request_real[:, b - 2], request_imag[:, b - 2] = inverse_request(y_real, y_imag)
    out_real, _ = fft_engine(request_real, request_imag, inverse=True)

    # Positions 768..1023 of each job
    for b in range(2, last_block + 1):
        for i in range(HOP):
            n = HOP * b + i
            if n < count:
                tail[n] = wrap(int(out_real[FFT_SIZE - HOP + i, b - 2]), ACC_BITS) << TAIL_SHIFT
    return tail, spectra_by_block, clipped


# ============================================================================
# Combiner, revisions A and B
# ============================================================================
def output_revision_a(total, shift):
    return saturate(total >> shift, SAMPLE_BITS)


def output_revision_b(total, shift):
    quotient = total >> shift
    if shift > 0:
        remainder = total - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
    return saturate(quotient, SAMPLE_BITS)


# ============================================================================
# Port timing
# ============================================================================
@dataclass
class Result:
    cycle:      int
    channel:    int
    count:      int
    index:      int
    partials:   tuple
    tail:       int
    total:      int
    revision_a: int
    revision_b: int


@dataclass
class Outcome:
    accepted:    list
    results:     list
    drop_count:  int
    y_saturated: int


class Engine:
    def __init__(self, taps, enable=0, shift=RESET_SHIFT, partitions=0,
                 reset_end=0, clear_end=0, activations=None):
        # activations maps a channel to (start, stop) cycle intervals. Every interval is a fresh
        # start of the channel: history zero, count 0, tail blocks numbered from its first sample.
        self.taps       = {c: np.array(t, dtype=np.int64) for c, t in taps.items()}
        self.shift      = shift
        self.partitions = min(partitions, MAX_PARTITIONS)
        self.reset_end  = reset_end
        self.clear_end  = clear_end
        if activations is None:
            activations = {c: [(0, math.inf)] for c in range(CHANNELS) if enable >> c & 1}
        self.activations = activations

    def _activation(self, channel, cycle):
        for number, (start, stop) in enumerate(self.activations.get(channel, [])):
            if start <= cycle < stop:
                return number
        return None

    def spectra(self, channel):
        return filter_spectra(self.taps[channel], self.partitions)

    def run(self, stream):
        # Acceptance
        accepted = []
        in_flight = deque()
        drop_count = 0
        streams = {}
        previous = None
        for cycle, channel, data in stream:
            assert previous is None or cycle > previous, "one sample per cycle, in order"
            previous = cycle
            if cycle < self.reset_end:
                accepted.append(False)
                continue
            while in_flight and in_flight[0] + LATENCY_CYCLES <= cycle:
                in_flight.popleft()
            activation = self._activation(channel, cycle)
            if cycle < self.clear_end or activation is None or len(in_flight) >= IN_FLIGHT_MAX:
                accepted.append(False)
                drop_count = min(drop_count + 1, (1 << 32) - 1)
                continue
            in_flight.append(cycle)
            accepted.append(True)
            streams.setdefault((channel, activation), []).append((cycle, wrap(data, SAMPLE_BITS)))

        # Arithmetic per activation
        results = []
        y_saturated = 0
        for (channel, _), entries in streams.items():
            samples = [data for _, data in entries]
            partials = head_partials(samples, self.taps[channel])
            tail, _, clipped = tail_samples(samples, self.spectra(channel), self.partitions)
            y_saturated += clipped

            for n, (cycle, _) in enumerate(entries):
                head = tuple(int(partials[k, n]) for k in range(CLUSTERS))
                total = sum(head) + tail[n]
                results.append(Result(cycle      = cycle + LATENCY_CYCLES,
                                      channel    = channel,
                                      count      = n % (1 << COUNT_BITS),
                                      index      = n,
                                      partials   = head,
                                      tail       = tail[n],
                                      total      = total,
                                      revision_a = output_revision_a(total, self.shift),
                                      revision_b = output_revision_b(total, self.shift)))

        results.sort(key=lambda result: result.cycle)
        return Outcome(accepted=accepted, results=results, drop_count=drop_count,
                       y_saturated=y_saturated)


# ============================================================================
# DRAM image of the filter spectra
# ============================================================================
# Bins are P values apart, so software rewrites the region when P changes
def filter_offset(channel, bin_index, partition, partitions):
    return ((channel * BINS + bin_index) * partitions + (partition - 1)) * 8


def filter_words(channel, spectra):
    spectrum_real, spectrum_imag = spectra
    words = []
    partitions, bins = spectrum_real.shape
    for k in range(bins):
        for p in range(1, partitions + 1):
            real = int(spectrum_real[p - 1, k]) & 0xFFFFFFFF
            imag = int(spectrum_imag[p - 1, k]) & 0xFFFFFFFF
            words.append((filter_offset(channel, k, p, partitions), imag << 32 | real))
    return words
