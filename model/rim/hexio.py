# ============================================================================
# hexio.py
# Test case files for $readmemh
# ============================================================================

import pathlib

import numpy as np


def write_words(path, words, digits=8):
    mask = (1 << (4 * digits)) - 1
    pathlib.Path(path).write_text("".join(f"{int(word) & mask:0{digits}x}\n" for word in words))


def read_words(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


# ----------------------------------------------------------------------------
# Beam samples, {I[17:0], Q[17:0]}
# ----------------------------------------------------------------------------

def beam_words(beam_i, beam_q):
    return (np.asarray(beam_i, dtype=np.int64) & 0x3FFFF) << 18 | (np.asarray(beam_q, dtype=np.int64) & 0x3FFFF)


def split_beam(words):
    words = np.asarray(words, dtype=np.int64)
    beam_i = words >> 18 & 0x3FFFF
    beam_q = words & 0x3FFFF
    return beam_i - ((beam_i & 0x20000) << 1), beam_q - ((beam_q & 0x20000) << 1)


# ----------------------------------------------------------------------------
# Input samples, bit 128 frame_strobe, antenna n in bits 32n+31:32n
# ----------------------------------------------------------------------------

def write_samples(path, samples_i, samples_q, strobe):
    antenna = (samples_i & 0xFFFF) << 16 | (samples_q & 0xFFFF)
    lines = [
        f"{int(s):01x}{a[3]:08x}{a[2]:08x}{a[1]:08x}{a[0]:08x}\n"
        for s, a in zip(strobe, antenna.tolist())
    ]
    pathlib.Path(path).write_text("".join(lines))


def read_samples(path):
    lines = pathlib.Path(path).read_text().split()
    strobe = np.array([int(line[0], 16) & 1 for line in lines], dtype=bool)
    words = np.array([[int(line[1 + 8 * (3 - a):9 + 8 * (3 - a)], 16) for a in range(4)] for line in lines],
                     dtype=np.int64)
    samples_i = words >> 16 & 0xFFFF
    samples_q = words & 0xFFFF
    return samples_i - ((samples_i & 0x8000) << 1), samples_q - ((samples_q & 0x8000) << 1), strobe
