# ============================================================================
# capture.py
# Capture of the PSS and SSS symbols of each candidate
# ============================================================================

import numpy as np

from .partition import BIN_POSITIONS, quantize
from .tables import SYMBOL_LENGTH

PSS_OFFSET = 7
SSS_OFFSET = 548
CAPTURE_EARLY = 16


def capture_length(bins):
    return BIN_POSITIONS * bins + 828


def capture(beam_i, beam_q, candidates, gain_shift):
    """Quantized PSS and SSS samples, shape (candidates, 2, 256), I and Q."""
    quant_i, quant_q = quantize(beam_i, beam_q, gain_shift)
    symbols_i = np.zeros((len(candidates), 2, SYMBOL_LENGTH), dtype=np.int64)
    symbols_q = np.zeros_like(symbols_i)
    for index, candidate in enumerate(candidates):
        start = BIN_POSITIONS * candidate.bin + PSS_OFFSET
        for symbol, offset in enumerate((0, SSS_OFFSET)):
            rows = slice(start + offset, start + offset + SYMBOL_LENGTH)
            symbols_i[index, symbol] = quant_i[candidate.beam, rows]
            symbols_q[index, symbol] = quant_q[candidate.beam, rows]
    return symbols_i, symbols_q


def buffer_words(symbol_i, symbol_q):
    """Capture buffer contents, 256 words of two {qI, qQ} samples."""
    packed = ((symbol_i & 0xFF) << 8 | (symbol_q & 0xFF)).reshape(-1)
    return [int(packed[2 * word] | packed[2 * word + 1] << 16) for word in range(SYMBOL_LENGTH)]
