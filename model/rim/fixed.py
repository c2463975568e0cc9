# ============================================================================
# fixed.py
# Two's complement helpers for the bit-exact model
# ============================================================================

import numpy as np


def round_shift(value, bits):
    if bits == 0:
        return np.asarray(value, dtype=np.int64)
    return (np.asarray(value, dtype=np.int64) + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(np.asarray(value, dtype=np.int64), -limit, limit - 1)


def round_half_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def bit_reverse(value, bits):
    result = 0
    for position in range(bits):
        if value >> position & 1:
            result |= 1 << (bits - 1 - position)
    return result
