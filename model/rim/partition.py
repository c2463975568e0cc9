# ============================================================================
# partition.py
# Beam partition: quantize, correlate, max-hold, accumulate, rank
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .fixed import round_shift, saturate
from .tables import PSS_CI, PSS_CR, SYMBOL_LENGTH

REFERENCES = 3
SEGMENTS = 4
SEGMENT_LENGTH = 64
BIN_POSITIONS = 8
METRIC_MAX = 65535
ACCUMULATOR_MAX = 65535
PEAK_LIST_LENGTH = 8


def window_length(bins):
    return BIN_POSITIONS * bins + SYMBOL_LENGTH + 1


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def quantize(beam_i, beam_q, gain_shift):
    offset = (1 << (gain_shift - 1)) if gain_shift > 0 else 0
    quant_i = saturate((np.asarray(beam_i, dtype=np.int64) + offset) >> gain_shift, 8)
    quant_q = saturate((np.asarray(beam_q, dtype=np.int64) + offset) >> gain_shift, 8)
    return quant_i, quant_q


def half_sample(quant_i, quant_q):
    return (quant_i[:-1] + quant_i[1:] + 1) >> 1, (quant_q[:-1] + quant_q[1:] + 1) >> 1


# ----------------------------------------------------------------------------
# Correlator
# ----------------------------------------------------------------------------

def _segment_coefficients():
    # Columns (reference, segment): coefficient restricted to that segment
    real = np.zeros((SYMBOL_LENGTH, REFERENCES * SEGMENTS))
    imag = np.zeros((SYMBOL_LENGTH, REFERENCES * SEGMENTS))
    for reference in range(REFERENCES):
        for segment in range(SEGMENTS):
            rows = slice(segment * SEGMENT_LENGTH, (segment + 1) * SEGMENT_LENGTH)
            column = reference * SEGMENTS + segment
            real[rows, column] = PSS_CR[reference, rows]
            imag[rows, column] = PSS_CI[reference, rows]
    return np.concatenate([real, imag], axis=1)


SEGMENT_COEFFICIENTS = _segment_coefficients()


def metrics(stream_i, stream_q, positions):
    """M(p) for p = 0 .. positions - 1 and every reference, shape (3, positions).

    The segment sums are formed by a float64 product, which is exact here
    because every partial sum stays far below 2^53.
    """
    view_i = np.lib.stride_tricks.sliding_window_view(stream_i.astype(np.float64), SYMBOL_LENGTH)[:positions]
    view_q = np.lib.stride_tricks.sliding_window_view(stream_q.astype(np.float64), SYMBOL_LENGTH)[:positions]
    columns = REFERENCES * SEGMENTS
    product_i = np.rint(view_i @ SEGMENT_COEFFICIENTS).astype(np.int64)
    product_q = np.rint(view_q @ SEGMENT_COEFFICIENTS).astype(np.int64)

    sum_i = product_i[:, :columns] + product_q[:, columns:]
    sum_q = product_q[:, :columns] - product_i[:, columns:]
    energy = round_shift(sum_i * sum_i + sum_q * sum_q, 14)
    total = energy.reshape(positions, REFERENCES, SEGMENTS).sum(axis=2)
    return np.minimum(METRIC_MAX, total).T


# ----------------------------------------------------------------------------
# Max-hold, accumulation and rank
# ----------------------------------------------------------------------------

def max_hold(whole, half, bins):
    per_bin = np.concatenate([
        whole[:, :BIN_POSITIONS * bins].reshape(REFERENCES, bins, BIN_POSITIONS),
        half[:, :BIN_POSITIONS * bins].reshape(REFERENCES, bins, BIN_POSITIONS),
    ], axis=2)
    return per_bin.max(axis=2)


def accumulate(accumulator, held, acc_shift, first):
    value = held if acc_shift == 0 else (held + (1 << (acc_shift - 1))) >> acc_shift
    if first:
        return value.copy(), False
    total = accumulator + value
    return np.minimum(ACCUMULATOR_MAX, total), bool(np.any(total > ACCUMULATOR_MAX))


@dataclass(frozen=True)
class Peak:
    reference: int
    bin: int
    power: int

    def word(self):
        return 1 << 28 | self.reference << 26 | self.bin << 16 | self.power


def rank(accumulator, threshold):
    references, bins = accumulator.shape
    lower = np.full((references, 1), -1, dtype=np.int64)
    previous = np.concatenate([lower, accumulator[:, :-1]], axis=1)
    following = np.concatenate([accumulator[:, 1:], lower], axis=1)
    candidate = (accumulator > threshold) & (accumulator > previous) & (accumulator >= following)

    found = [Peak(int(r), int(b), int(accumulator[r, b])) for r, b in zip(*np.nonzero(candidate))]
    found.sort(key=lambda peak: (-peak.power, peak.reference, peak.bin))
    return found[:PEAK_LIST_LENGTH]


# ----------------------------------------------------------------------------
# Search over the periods of one partition
# ----------------------------------------------------------------------------

@dataclass
class PartitionResult:
    peaks: list
    saturated: bool
    accumulator: np.ndarray
    held: list = field(default_factory=list)

    def peak_words(self):
        words = [peak.word() for peak in self.peaks]
        return words + [0] * (PEAK_LIST_LENGTH - len(words))


def period_max_hold(beam_i, beam_q, bins, gain_shift):
    length = window_length(bins)
    quant_i, quant_q = quantize(beam_i[:length], beam_q[:length], gain_shift)
    positions = BIN_POSITIONS * bins
    whole = metrics(quant_i, quant_q, positions)
    half_i, half_q = half_sample(quant_i, quant_q)
    half = metrics(half_i, half_q, positions)
    return max_hold(whole, half, bins)


def search(windows, bins, gain_shift, acc_shift, threshold):
    """Run a search on a list of beam windows, each a pair (I, Q)."""
    accumulator = None
    saturated = False
    held_list = []
    for index, (beam_i, beam_q) in enumerate(windows):
        held = period_max_hold(beam_i, beam_q, bins, gain_shift)
        held_list.append(held)
        accumulator, overflow = accumulate(accumulator, held, acc_shift, index == 0)
        saturated |= overflow
    return PartitionResult(rank(accumulator, threshold), saturated, accumulator, held_list)


# ----------------------------------------------------------------------------
# Lag engine throughput
# ----------------------------------------------------------------------------

SAMPLE_CYCLES = 20
REQUIRED_LAG_RATE = 100


def lag_rate(lanes):
    """Lags per 1,000 busy cycles of one reference."""
    return 1000 * 2 * lanes / (2 * (SYMBOL_LENGTH + lanes))


def lag_schedule(bins, lanes):
    """Blocks, busy cycles and reference-0 lags of one window.

    Every lane of a block that is run counts, including positions of
    8 * BINS and above that the max-hold drops.
    """
    blocks = -(-BIN_POSITIONS * bins // lanes)
    return blocks, blocks * 2 * (SYMBOL_LENGTH + lanes), blocks * 2 * lanes


def keeps_up(lanes):
    """A block of K positions is done before the input supplies K more."""
    return 2 * (SYMBOL_LENGTH + lanes) <= lanes * SAMPLE_CYCLES
