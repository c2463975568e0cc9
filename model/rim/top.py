# ============================================================================
# top.py
# Sequencer and top-level search of rim_top
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from . import beamformer, capture, decimator, fft, ident, merge, nco, partition, results

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDRESS = {
    "CTRL":       0x000,
    "STATUS":     0x004,
    "TDD_PERIOD": 0x010,
    "WIN_START":  0x014,
    "BINS":       0x018,
    "PERIODS":    0x01C,
    "SPACING":    0x020,
    "NCO_FREQ":   0x024,
    "GAIN":       0x028,
    "THRESHOLD":  0x02C,
    "IRQ_STATUS": 0x030,
    "IRQ_ENABLE": 0x034,
    "RESULTS":    0x1000,
}

RESET = {
    "TDD_PERIOD": 0x0257FF,
    "WIN_START":  0x000040,
    "BINS":       1024,
    "PERIODS":    1,
    "SPACING":    0x001,
    "NCO_FREQ":   0,
    "GAIN":       0x004,
    "THRESHOLD":  0x0100,
    "IRQ_ENABLE": 0,
}

WRITE_ORDER = ("TDD_PERIOD", "WIN_START", "BINS", "PERIODS", "SPACING",
               "NCO_FREQ", "GAIN", "THRESHOLD", "IRQ_ENABLE")

CAPTURE_LEAD = 64
CAPTURE_EXTRA = 828


@dataclass
class Settings:
    """Register fields as the core acts on them."""
    period: int
    win_start: int
    bins: int
    periods: int
    spacing: int
    phase: int
    nco_freq: int
    gain_shift: int
    acc_shift: int
    threshold: int

    @classmethod
    def from_registers(cls, registers):
        value = dict(RESET)
        value.update(registers)
        bins = value["BINS"] & 0x7FF
        spacing = value["SPACING"] & 0x1F
        periods = value["PERIODS"] & 0xFF
        return cls(
            period=(value["TDD_PERIOD"] & 0xFFFFFF) + 1,
            win_start=value["WIN_START"] & 0xFFFFFF,
            bins=min(max(bins, 1), 1024),
            periods=max(periods, 1),
            spacing=max(spacing, 1),
            phase=value["SPACING"] >> 8 & 0xF,
            nco_freq=value["NCO_FREQ"] & 0xFFFFFF,
            gain_shift=min(value["GAIN"] & 0xF, 10),
            acc_shift=value["GAIN"] >> 8 & 0x7,
            threshold=value["THRESHOLD"] & 0xFFFF,
        )


def register_writes(registers):
    return [(ADDRESS[name], registers[name]) for name in WRITE_ORDER if name in registers]


CORE_WORDS = (0x004, 0x040, 0x044, 0x048, 0x04C, 0x050, 0x054, 0x058, 0x05C)


def decode(address):
    """Target of an AXI address and, for RESULTS, the peak-list word.

    0x1400 to 0x1FFF decode as RESULTS on address bits 9:2 alone.
    """
    if address >= 0x2000:
        return "none", None
    if address >= 0x1000:
        return "core", address >> 2 & 0xFF
    if address & 0xFFC in CORE_WORDS:
        return "core", None
    return "local", None


def control(busy, start, abort):
    """Busy state after a CTRL write, each bit acting on the state before it."""
    if busy:
        return not abort
    return start


# ----------------------------------------------------------------------------
# Sequencer schedule
# ----------------------------------------------------------------------------

def schedule(settings):
    """Search period numbers and the capture period number, or None.

    Period 0 is the first period that begins after START. With PHASE at or
    above SPACING no period matches, and the search stays busy until ABORT.
    """
    if settings.phase >= settings.spacing:
        return None
    search = [settings.phase + index * settings.spacing for index in range(settings.periods)]
    return search, search[-1] + settings.spacing


def search_window_samples(settings):
    return 4 * partition.window_length(settings.bins)


def capture_window_samples(settings):
    return 4 * capture.capture_length(settings.bins)


def period_starts(strobe, period, count):
    """Input sample index of each period start, from the strobes and the wrap.

    Every strobe begins a period, also one that comes before the wrap.
    """
    strobes = list(np.flatnonzero(strobe))
    if not strobes or strobes[0] != 0:
        raise ValueError("the sample stream must begin with a frame strobe")
    starts = []
    bounds = strobes[1:] + [len(strobe)]
    for begin, end in zip(strobes, bounds):
        starts.extend(range(begin, end, period))
    return starts[:count]


# ----------------------------------------------------------------------------
# Datapath of one window
# ----------------------------------------------------------------------------

def window_beams(samples_i, samples_q, start, input_count, nco_freq):
    """Beam samples of a window that begins at input sample start, shape (4, n)."""
    in_i = samples_i[start:start + input_count].astype(np.int64)
    in_q = samples_q[start:start + input_count].astype(np.int64)
    if in_i.shape[0] < input_count:
        raise ValueError("the sample stream ends inside a window")
    shifted_i, shifted_q = nco.shift(in_i, in_q, nco_freq)
    decimated_i, decimated_q = decimator.decimate(shifted_i, shifted_q)
    return beamformer.beams(decimated_i, decimated_q)


# ----------------------------------------------------------------------------
# Whole search
# ----------------------------------------------------------------------------

@dataclass
class SearchResult:
    settings: Settings
    search_periods: list
    capture_period: int
    windows: list = field(default_factory=list)
    partitions: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    capture_beams: tuple = None
    captured: tuple = None
    spectra: list = field(default_factory=list)
    identities: list = field(default_factory=list)
    records: list = field(default_factory=list)
    saturated: bool = False

    def result_words(self):
        return [word for record in self.records for word in record.words()]


def run(samples_i, samples_q, strobe, registers, search_count=1):
    """Run one search started before the first frame strobe.

    samples_i and samples_q hold the 16-bit antenna samples, shape (n, 4).
    """
    settings = Settings.from_registers(registers)
    plan = schedule(settings)
    if plan is None:
        return SearchResult(settings, [], None)
    search_periods, capture_period = plan
    starts = period_starts(strobe, settings.period, capture_period + 1)
    if len(starts) <= capture_period:
        raise ValueError("the sample stream ends before the capture period")
    result = SearchResult(settings, search_periods, capture_period)

    for period in search_periods:
        result.windows.append(window_beams(samples_i, samples_q, starts[period] + settings.win_start,
                                           search_window_samples(settings), settings.nco_freq))

    for beam in range(4):
        beam_windows = [(window[0][beam], window[1][beam]) for window in result.windows]
        result.partitions.append(partition.search(beam_windows, settings.bins, settings.gain_shift,
                                                  settings.acc_shift, settings.threshold))
    result.saturated = any(part.saturated for part in result.partitions)
    result.candidates = merge.merge([part.peaks for part in result.partitions])

    result.capture_beams = window_beams(samples_i, samples_q,
                                        starts[capture_period] + settings.win_start - CAPTURE_LEAD,
                                        capture_window_samples(settings), settings.nco_freq)
    result.captured = capture.capture(*result.capture_beams, result.candidates, settings.gain_shift)

    for index, candidate in enumerate(result.candidates):
        pss_bins = fft.fft(result.captured[0][index, 0], result.captured[1][index, 0])
        sss_bins = fft.fft(result.captured[0][index, 1], result.captured[1][index, 1])
        result.spectra.append((pss_bins, sss_bins))
        result.identities.append(ident.identify(pss_bins, sss_bins, candidate.reference))

    result.records = results.records(result.candidates, result.identities, result.saturated, search_count)
    return result
