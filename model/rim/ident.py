# ============================================================================
# ident.py
# SSS identity test over the 336 N_ID_1 hypotheses
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .fixed import round_shift
from .sequences import GROUP_COUNT, SEQUENCE_LENGTH, pss, sss_matrix

SUBCARRIER_OFFSET = 64
RATIO_MAX = 255
POWER_MAX = 65535
POWER_SHIFT = 24

_SSS = [sss_matrix(reference) for reference in range(3)]


@dataclass(frozen=True)
class Identity:
    nid1: int
    best: int
    second: int
    ratio: int
    sss_power: int
    scores: np.ndarray


def subcarriers(bins_i, bins_q):
    index = (np.arange(SEQUENCE_LENGTH) - SUBCARRIER_OFFSET) % 256
    return bins_i[index], bins_q[index]


def combine(pss_i, pss_q, sss_i, sss_q, reference):
    """Z[m] from the PSS and SSS subcarriers of one candidate."""
    d = pss(reference)
    estimate_i = np.concatenate([[0], pss_i * d, [0]])
    estimate_q = np.concatenate([[0], pss_q * d, [0]])
    channel_i = estimate_i[:-2] + 2 * estimate_i[1:-1] + estimate_i[2:]
    channel_q = estimate_q[:-2] + 2 * estimate_q[1:-1] + estimate_q[2:]

    z_i = round_shift(sss_i * channel_i + sss_q * channel_q, 12)
    z_q = round_shift(sss_q * channel_i - sss_i * channel_q, 12)
    return z_i, z_q


def score(z_i, z_q, reference):
    sum_i = _SSS[reference] @ z_i
    sum_q = _SSS[reference] @ z_q
    return sum_i * sum_i + sum_q * sum_q


def identify(pss_bins, sss_bins, reference):
    """pss_bins and sss_bins are natural-order FFT outputs as (I, Q)."""
    pss_i, pss_q = subcarriers(*pss_bins)
    sss_i, sss_q = subcarriers(*sss_bins)
    z_i, z_q = combine(pss_i, pss_q, sss_i, sss_q, reference)
    scores = score(z_i, z_q, reference)

    nid1 = int(np.argmax(scores))
    best = int(scores[nid1])
    second = int(np.max(np.delete(scores, nid1))) if GROUP_COUNT > 1 else 0
    ratio = RATIO_MAX if second == 0 else min(RATIO_MAX, 16 * best // second)
    return Identity(nid1, best, second, ratio, min(POWER_MAX, best >> POWER_SHIFT), scores)
