# ============================================================================
# decimator.py
# Two half-band stages, decimation by four
# ============================================================================

import numpy as np

from .fixed import round_shift, saturate

HALF_BAND = np.array([-1, 0, 9, 16, 9, 0, -1], dtype=np.int64)


def half_band(samples):
    """out[m] = sat_16(round_5(sum_k h[k] * in[2m + 1 - k])), zero state."""
    count = samples.shape[0] // 2
    padded = np.concatenate([np.zeros((6,) + samples.shape[1:], dtype=np.int64), samples])
    total = np.zeros((count,) + samples.shape[1:], dtype=np.int64)
    for tap, weight in enumerate(HALF_BAND):
        if weight:
            start = 7 - tap
            total += weight * padded[start:start + 2 * count:2]
    return saturate(round_shift(total, 5), 16)


def decimate(in_i, in_q):
    return half_band(half_band(in_i)), half_band(half_band(in_q))
