# ============================================================================
# tables.py
# NCO, twiddle and PSS coefficient tables
# ============================================================================

import numpy as np

from .fixed import round_half_away
from .sequences import pss

NCO_SIZE = 1024
NCO_AMPLITUDE = 2047
TWIDDLE_COUNT = 128
TWIDDLE_AMPLITUDE = 16384
SYMBOL_LENGTH = 256

# ----------------------------------------------------------------------------
# NCO
# ----------------------------------------------------------------------------

_nco_angle = 2 * np.pi * np.arange(NCO_SIZE) / NCO_SIZE
NCO_COS = round_half_away(NCO_AMPLITUDE * np.cos(_nco_angle))
NCO_SIN = round_half_away(NCO_AMPLITUDE * np.sin(_nco_angle))

# ----------------------------------------------------------------------------
# FFT twiddles
# ----------------------------------------------------------------------------

_twiddle_angle = 2 * np.pi * np.arange(TWIDDLE_COUNT) / SYMBOL_LENGTH
TWIDDLE_REAL = round_half_away(TWIDDLE_AMPLITUDE * np.cos(_twiddle_angle))
TWIDDLE_IMAG = -round_half_away(TWIDDLE_AMPLITUDE * np.sin(_twiddle_angle))

# ----------------------------------------------------------------------------
# PSS correlation coefficients
# ----------------------------------------------------------------------------


def pss_waveform(nid2):
    # Reduce the angle to an integer step first, so parts that are exactly
    # zero (n = 0 and n = 128) come out as zero and take the +1 sign.
    m = np.arange(127)
    n = np.arange(SYMBOL_LENGTH)
    step = np.outer(n, m - 64) % SYMBOL_LENGTH
    cosine = np.cos(2 * np.pi * np.arange(SYMBOL_LENGTH) / SYMBOL_LENGTH)
    sine = np.sin(2 * np.pi * np.arange(SYMBOL_LENGTH) / SYMBOL_LENGTH)
    cosine[[64, 192]] = 0.0
    sine[[0, 128]] = 0.0
    d = pss(nid2)
    return (cosine[step] @ d) + 1j * (sine[step] @ d)


def _coefficient_signs(part):
    part = np.where(np.abs(part) < 1e-6, 0.0, part)
    return np.where(part >= 0, 1, -1).astype(np.int64)


PSS_CR = np.stack([_coefficient_signs(pss_waveform(r).real) for r in range(3)])
PSS_CI = np.stack([_coefficient_signs(pss_waveform(r).imag) for r in range(3)])
