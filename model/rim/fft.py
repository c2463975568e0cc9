# ============================================================================
# fft.py
# 256-point fixed-point radix-2 DIF FFT
# ============================================================================

import numpy as np

from .fixed import bit_reverse, round_shift, saturate
from .tables import SYMBOL_LENGTH, TWIDDLE_IMAG, TWIDDLE_REAL

STAGES = 8
INPUT_SHIFT = 6
BIT_REVERSE = np.array([bit_reverse(k, STAGES) for k in range(SYMBOL_LENGTH)])


def fft_store(sample_i, sample_q):
    """In-place DIF FFT of 8-bit samples; returns the store in bit-reversed order."""
    store_i = np.asarray(sample_i, dtype=np.int64) << INPUT_SHIFT
    store_q = np.asarray(sample_q, dtype=np.int64) << INPUT_SHIFT

    for stage in range(STAGES):
        half = 128 >> stage
        groups = SYMBOL_LENGTH // (2 * half)
        upper = (np.arange(groups)[:, None] * 2 * half + np.arange(half)[None, :]).reshape(-1)
        lower = upper + half
        twiddle = (np.tile(np.arange(half), groups) << stage)
        w_real = TWIDDLE_REAL[twiddle]
        w_imag = TWIDDLE_IMAG[twiddle]

        a_i, a_q = store_i[upper], store_q[upper]
        b_i, b_q = store_i[lower], store_q[lower]
        diff_i = a_i - b_i
        diff_q = a_q - b_q

        store_i[upper] = saturate((a_i + b_i + 1) >> 1, 16)
        store_q[upper] = saturate((a_q + b_q + 1) >> 1, 16)
        store_i[lower] = saturate(round_shift(diff_i * w_real - diff_q * w_imag, 15), 16)
        store_q[lower] = saturate(round_shift(diff_i * w_imag + diff_q * w_real, 15), 16)
    return store_i, store_q


def fft(sample_i, sample_q):
    """Output bins in natural order, k = 0 .. 255."""
    store_i, store_q = fft_store(sample_i, sample_q)
    return store_i[BIT_REVERSE], store_q[BIT_REVERSE]
