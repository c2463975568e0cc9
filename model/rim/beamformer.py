# ============================================================================
# beamformer.py
# Four fixed beams as a 4-point DFT
# ============================================================================

import numpy as np


def beams(in_i, in_q):
    """Antenna samples (samples, 4) to beam samples (4, samples), 18-bit."""
    v0i, v1i, v2i, v3i = (in_i[:, a] for a in range(4))
    v0q, v1q, v2q, v3q = (in_q[:, a] for a in range(4))

    beam_i = np.stack([
        v0i + v1i + v2i + v3i,
        v0i + v1q - v2i - v3q,
        v0i - v1i + v2i - v3i,
        v0i - v1q - v2i + v3q,
    ])
    beam_q = np.stack([
        v0q + v1q + v2q + v3q,
        v0q - v1i - v2q + v3i,
        v0q - v1q + v2q - v3q,
        v0q + v1i - v2q - v3i,
    ])
    return beam_i.astype(np.int64), beam_q.astype(np.int64)
