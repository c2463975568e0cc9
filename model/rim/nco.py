# ============================================================================
# nco.py
# Window frequency shift by the NCO
# ============================================================================

import numpy as np

from .fixed import round_shift, saturate
from .tables import NCO_COS, NCO_SIN

PHASE_BITS = 24
INDEX_SHIFT = 14


def shift(in_i, in_q, nco_freq):
    """Shift window samples (rows counted from the window start) by the NCO."""
    count = in_i.shape[0]
    phase = (np.arange(count, dtype=np.int64) * (nco_freq & 0xFFFFFF)) & ((1 << PHASE_BITS) - 1)
    index = phase >> INDEX_SHIFT
    cosine = NCO_COS[index].reshape((count,) + (1,) * (in_i.ndim - 1))
    sine = NCO_SIN[index].reshape(cosine.shape)

    out_i = saturate(round_shift(in_i * cosine - in_q * sine, 11), 16)
    out_q = saturate(round_shift(in_i * sine + in_q * cosine, 11), 16)
    return out_i, out_q


def frequency_word(offset_hz, sample_rate_hz=30.72e6):
    return int(np.floor(-offset_hz / sample_rate_hz * (1 << PHASE_BITS) + 0.5)) % (1 << PHASE_BITS)
