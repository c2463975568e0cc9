# ============================================================================
# sequences.py
# PSS and SSS sequences of NR
# ============================================================================

import numpy as np

SEQUENCE_LENGTH = 127
GROUP_COUNT = 336


def _m_sequence(initial, taps):
    # initial lists x(6) down to x(0)
    state = list(reversed(initial))
    for index in range(SEQUENCE_LENGTH - 7):
        state.append(sum(state[index + tap] for tap in taps) % 2)
    return np.array(state, dtype=np.int64)


# ----------------------------------------------------------------------------
# PSS, NR; Physical channels and modulation, section 7.4.2.2
# ----------------------------------------------------------------------------

PSS_X = _m_sequence([1, 1, 1, 0, 1, 1, 0], (4, 0))


def pss(nid2):
    m = (np.arange(SEQUENCE_LENGTH) + 43 * nid2) % SEQUENCE_LENGTH
    return 1 - 2 * PSS_X[m]


# ----------------------------------------------------------------------------
# SSS, NR; Physical channels and modulation, section 7.4.2.3
# ----------------------------------------------------------------------------

SSS_X0 = _m_sequence([0, 0, 0, 0, 0, 0, 1], (4, 0))
SSS_X1 = _m_sequence([0, 0, 0, 0, 0, 0, 1], (1, 0))


def sss(nid1, nid2):
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    n = np.arange(SEQUENCE_LENGTH)
    return (1 - 2 * SSS_X0[(n + m0) % SEQUENCE_LENGTH]) * (1 - 2 * SSS_X1[(n + m1) % SEQUENCE_LENGTH])


def sss_matrix(nid2):
    return np.stack([sss(nid1, nid2) for nid1 in range(GROUP_COUNT)])
