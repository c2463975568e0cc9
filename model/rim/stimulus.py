# ============================================================================
# stimulus.py
# NR SSB arrivals on four antennas with noise
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .sequences import pss, sss

SYMBOL_LENGTH = 256
CYCLIC_PREFIX = 18
SSB_SUBCARRIERS = 240
SSB_SYMBOLS = 4
UPSAMPLE = 4
INPUT_RATE = 30.72e6
RASTER_STEP = 1.44e6
INTERPOLATOR_HALF_LENGTH = 48


# ----------------------------------------------------------------------------
# SSB at 7.68 Msps
# ----------------------------------------------------------------------------

def ssb_grid(nid1, nid2, rng):
    """Resource grid of the four SSB symbols, SSB subcarrier k in column k."""
    grid = np.zeros((SSB_SYMBOLS, SSB_SUBCARRIERS), dtype=complex)
    qpsk = lambda count: ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))) / np.sqrt(2)
    grid[0, 56:183] = pss(nid2)
    grid[1, :] = qpsk(SSB_SUBCARRIERS)
    grid[2, 0:48] = qpsk(48)
    grid[2, 56:183] = sss(nid1, nid2)
    grid[2, 192:240] = qpsk(48)
    grid[3, :] = qpsk(SSB_SUBCARRIERS)
    return grid


def symbol_waveform(row):
    """Useful part at 7.68 Msps, subcarrier k - 120 from the raster position."""
    spectrum = np.zeros(SYMBOL_LENGTH, dtype=complex)
    offsets = np.arange(SSB_SUBCARRIERS) - 120
    spectrum[offsets % SYMBOL_LENGTH] = row
    return np.fft.ifft(spectrum) * SYMBOL_LENGTH


# ----------------------------------------------------------------------------
# Interpolator to 30.72 Msps
# ----------------------------------------------------------------------------

def _interpolator():
    taps = np.arange(-INTERPOLATOR_HALF_LENGTH, INTERPOLATOR_HALF_LENGTH + 1)
    response = np.sinc(taps / UPSAMPLE) * np.kaiser(taps.size, 7.0)
    return response * UPSAMPLE / response.sum()


INTERPOLATOR = _interpolator()


def interpolate(samples):
    stuffed = np.zeros(samples.size * UPSAMPLE, dtype=complex)
    stuffed[::UPSAMPLE] = samples
    filtered = np.convolve(stuffed, INTERPOLATOR)
    return filtered[INTERPOLATOR_HALF_LENGTH:INTERPOLATOR_HALF_LENGTH + stuffed.size]


def ssb_waveform(nid1, nid2, rng, offset_hz=0.0, sss_phase=0.0, pbch=True):
    """SSB at 30.72 Msps with unit subcarrier amplitude.

    The carrier phase restarts at the start of each symbol's useful part, so
    a raster offset gives a phase step between symbols.
    """
    grid = ssb_grid(nid1, nid2, rng)
    if not pbch:
        grid[1] = 0
        grid[3] = 0
        grid[2, :48] = 0
        grid[2, 192:] = 0
    grid[2] *= np.exp(1j * sss_phase)
    low_rate = []
    for row in grid:
        useful = symbol_waveform(row)
        low_rate.append(np.concatenate([useful[-CYCLIC_PREFIX:], useful]))
    waveform = interpolate(np.concatenate(low_rate))

    symbol_span = UPSAMPLE * (SYMBOL_LENGTH + CYCLIC_PREFIX)
    time = np.arange(waveform.size)
    symbol = np.minimum(time // symbol_span, SSB_SYMBOLS - 1)
    useful_start = symbol * symbol_span + UPSAMPLE * CYCLIC_PREFIX
    return waveform * np.exp(2j * np.pi * offset_hz * (time - useful_start) / INPUT_RATE)


# ----------------------------------------------------------------------------
# Cells, channel and noise
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    nid: int
    direction: float
    delay: float
    amplitude: float
    offset_hz: float = 0.0
    phase: float = 0.0
    sss_phase: float = 0.0
    periods: tuple = None

    @property
    def nid1(self):
        return self.nid // 3

    @property
    def nid2(self):
        return self.nid % 3


def steering(direction):
    return np.exp(2j * np.pi * direction * np.arange(4) / 4)


def noise_sigma(amplitude, snr_db):
    """Complex noise rms per input sample for a per-subcarrier SNR."""
    return amplitude * np.sqrt(1024 / 10 ** (snr_db / 10))


def build(cells, period, period_count, win_start, noise_rms, seed):
    """Antenna samples (I, Q as int16 arrays of shape (n, 4)) and strobes.

    A cell delay is in decimated samples and counts from the search window
    start to the start of the PSS cyclic prefix; half samples are two input
    samples.
    """
    rng = np.random.default_rng(seed)
    total = period * period_count
    signal = (rng.standard_normal((total, 4)) + 1j * rng.standard_normal((total, 4))) * noise_rms / np.sqrt(2)

    for cell in cells:
        active = cell.periods if cell.periods is not None else range(period_count)
        shift = int(round(4 * cell.delay))
        if shift != 4 * cell.delay:
            raise ValueError("cell delay must be a whole or half decimated sample")
        for index in active:
            if index >= period_count:
                continue
            waveform = ssb_waveform(cell.nid1, cell.nid2, rng, cell.offset_hz, cell.sss_phase)
            start = index * period + win_start + shift
            if start < 0:
                raise ValueError("cell arrives before the first sample")
            stop = min(start + waveform.size, total)
            arrival = cell.amplitude * np.exp(1j * cell.phase) * waveform[:stop - start]
            signal[start:stop] += arrival[:, None] * steering(cell.direction)[None, :]

    samples_i = np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64)
    samples_q = np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64)
    strobe = np.zeros(total, dtype=bool)
    strobe[0::2 * period] = True
    return samples_i, samples_q, strobe
