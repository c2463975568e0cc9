#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the partition and top-level test cases
# ============================================================================

import argparse
import os
import pathlib
import re
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from rim import hexio, nco, partition, stimulus, top  # noqa: E402
from rim.stimulus import Cell  # noqa: E402
from rim.tables import PSS_CI, PSS_CR  # noqa: E402

NOISE_RMS = 2000 * np.sqrt(2)
ARRIVAL_LAG = stimulus.CYCLIC_PREFIX + 1.5
ROOT = pathlib.Path(__file__).resolve().parent.parent


def amplitude(snr_db):
    """Per-subcarrier amplitude for an SNR per subcarrier and antenna."""
    return NOISE_RMS * np.sqrt(10 ** (snr_db / 10) / 1024)


def delay_for(position):
    """Cell delay whose PSS correlation peak lies at window position."""
    return position - ARRIVAL_LAG


def describe_cells(cells, snr):
    parts = []
    for cell, level in zip(cells, snr):
        text = (f"N_ID {cell.nid} at direction {cell.direction:g}, correlation peak at position "
                f"{cell.delay + ARRIVAL_LAG:g} (bin {int((cell.delay + ARRIVAL_LAG) // 8)}), "
                f"{level:g} dB SNR per subcarrier and antenna")
        if cell.offset_hz:
            side = "above" if cell.offset_hz > 0 else "below"
            text += f", {abs(cell.offset_hz) / 1e6:g} MHz {side} the carrier"
        if cell.sss_phase:
            text += f", SSS phase step {np.degrees(cell.sss_phase):g} degrees"
        if cell.periods is not None:
            text += f", present in TDD periods {', '.join(str(p) for p in cell.periods)}"
        parts.append(text)
    return "; ".join(parts) if parts else "no cell"


def make_cells(specs, scale=1.0):
    cells, snr = [], []
    for spec in specs:
        spec = dict(spec)
        level = spec.pop("snr")
        position = spec.pop("position")
        cells.append(Cell(delay=delay_for(position), amplitude=scale * amplitude(level), **spec))
        snr.append(level)
    return cells, snr


# ============================================================================
# Partition cases
# ============================================================================

@dataclass
class BeamCase:
    name: str
    summary: str
    bins: int
    periods: int
    gain_shift: int
    acc_shift: int
    threshold: int
    cells: list
    seed: int
    expect_peaks: list = field(default_factory=list)
    expect_saturated: bool = False
    scale: float = 1.0
    pbch: bool = True
    bursts: list = field(default_factory=list)
    saturating: tuple = None
    word_guard: bool = False
    close_whole: bool = False
    first_sample: bool = False


# ----------------------------------------------------------------------------
# Lane sweep
# ----------------------------------------------------------------------------

# Lane k of a reference serves the positions p with p mod LAG_ENGINES = k, and
# a reported bin shows a single metric per period, its maximum. A cell that
# steps through positions 8b to 8b + 7 over eight periods puts the maximum of
# bin b on eight consecutive lanes, and bins b with 8b mod 29 = 0, 8, 16 and
# 24 cover all 29 lanes. Two references share each search, four bins each.
LANE_BINS = ((0, 2, 30, 32), (1, 3, 29, 31))
LANE_WINDOW = 33
LANE_PERIODS = 8


def lag_engines():
    text = (ROOT / "rtl" / "beam" / "rim_beam.sv").read_text()
    return int(re.search(r"parameter\s+int\s+LAG_ENGINES\s*=\s*(\d+)", text).group(1))


def lane_cells(references, seed):
    rng = np.random.default_rng(seed)
    specs = []
    for bins, reference in zip(LANE_BINS, references):
        for bin_index in bins:
            for period in range(LANE_PERIODS):
                specs.append(dict(nid=3 * int(rng.integers(0, 336)) + reference, direction=0,
                                  position=8 * bin_index + period, snr=20,
                                  phase=float(rng.uniform(-np.pi, np.pi)), periods=(period,)))
    return specs


def lane_sweep_case(name, references, gain_shift, seed):
    summary = (f"Lane sweep of references {references[0]} and {references[1]}. In period t a cell of "
               f"reference {references[0]} lies at position 8b + t of bins "
               f"{', '.join(str(b) for b in LANE_BINS[0])} and a cell of reference {references[1]} at "
               f"8b + t of bins {', '.join(str(b) for b in LANE_BINS[1])}, so the reported maxima come "
               f"from every lane of both references. The cells carry PSS and SSS without PBCH, and "
               f"the stimulus is scaled so that gain shift {gain_shift} keeps the beam samples "
               f"inside 8 bits.")
    expect = [(references[0], b) for b in LANE_BINS[0]] + [(references[1], b) for b in LANE_BINS[1]]
    return BeamCase(name, summary, LANE_WINDOW, LANE_PERIODS, gain_shift, 0, 4000,
                    lane_cells(references, seed), seed, expect_peaks=expect,
                    scale=0.005 * 2 ** (gain_shift - 3), pbch=False)


# ----------------------------------------------------------------------------
# Saturation lanes
# ----------------------------------------------------------------------------

# A burst of 256 beam samples equal to 127 times the coefficient signs of one
# reference gives that reference a metric of 64,516 at the burst's first
# position, and a few thousand at most elsewhere. With gain shift 0 and no
# accumulation shift, two such bursts in one bin saturate it and no other.
SAT_AMPLITUDE = 127
SAT_GUARD_AMPLITUDE = 40
SAT_GUARD_WORDS = (0, 10, 20)


def burst_position(bin_index):
    return 8 * bin_index + 3


def saturation_case(reference, lane):
    summary = (f"Saturation of one lane. A replica burst of reference {reference} in bin {lane} in "
               f"both periods saturates that bin alone, so the flag must come from lane {lane} of "
               f"the accumulator word.")
    bursts = [(period, reference, burst_position(lane), SAT_AMPLITUDE) for period in range(2)]
    return BeamCase(f"sat_lanes/ref{reference}_lane{lane}", summary, 4, 2, 0, 0, 20000, [], 40,
                    expect_peaks=[(reference, lane)], expect_saturated=True, bursts=bursts,
                    saturating=(reference, lane))


def guard_case(lane):
    other = lane ^ 2
    summary = (f"No saturation beside a full lane. In the first period a replica burst of each "
               f"reference fills lane {lane} of its own accumulator word to 64,516, and in the "
               f"second a weaker burst adds about 6,400 to lane {other} of the same word. No bin "
               f"saturates, but lane {lane} plus the value of lane {other} exceeds 65,535, so a "
               f"flag taken from every lane of the word would be set.")
    bursts = []
    for reference, word in enumerate(SAT_GUARD_WORDS):
        bursts.append((0, reference, burst_position(4 * word + lane), SAT_AMPLITUDE))
        bursts.append((1, reference, burst_position(4 * word + other), SAT_GUARD_AMPLITUDE))
    expect = [(reference, 4 * word + lane) for reference, word in enumerate(SAT_GUARD_WORDS)]
    return BeamCase(f"sat_lanes/guard_lane{lane}", summary, 4 * SAT_GUARD_WORDS[-1] + 4, 2, 0, 0,
                    20000, [], 41, expect_peaks=expect, bursts=bursts, word_guard=True)


# Two overlapping bursts of reference 0, three positions apart, give whole-
# sample metrics of 12,833 and 9,269 in bin 3, both above every half-sample
# metric of the bin. The max-hold must keep the first although the second
# is larger than the first without its bit 12. Bin 3 is the fourth bin that
# the first block of positions reaches, so it takes the fourth max-hold slot.
CLOSE_BIN = 3

CLOSE_CASE = BeamCase(
    "close_whole", "Two whole-sample metrics of one bin close together, the earlier one larger and "
    "with bit 12 set.", 4, 1, 0, 0, 5000, [], 42, expect_peaks=[(0, CLOSE_BIN)],
    bursts=[(0, 0, 8 * CLOSE_BIN, 64), (0, 0, 8 * CLOSE_BIN + 3, 56)], close_whole=True)


def close_whole_metrics(case, windows):
    """The bin's maximum is its first whole-sample metric, with bit 12 set, and a later one lies
    above it once that bit is cleared."""
    length = partition.window_length(case.bins)
    quant_i, quant_q = partition.quantize(windows[0][0][:length], windows[0][1][:length], case.gain_shift)
    span = slice(8 * CLOSE_BIN, 8 * CLOSE_BIN + 8)
    whole = partition.metrics(quant_i, quant_q, 8 * case.bins)[0, span]
    half = partition.metrics(*partition.half_sample(quant_i, quant_q), 8 * case.bins)[0, span]
    first = int(whole[0])
    return (first & 0x1000 != 0 and first == whole.max() and half.max() < first
            and any(int(value) > first & ~0x1000 for value in whole[1:]))


# Replica bursts of reference 0 at position 0 with a different amplitude in
# each period put the maximum of bin 0 on the window's first sample. A first
# sample written anywhere but at index 0 leaves the sample of an earlier
# window there, and bin 0's power changes.
FIRST_SAMPLE_CASE = BeamCase(
    "first_sample", "The first sample of each window carries bin 0's maximum and differs from the "
    "first sample of the window before.", 4, 2, 0, 0, 5000, [], 43, expect_peaks=[(0, 0)],
    bursts=[(0, 0, 0, 100), (1, 0, 0, 50)], first_sample=True)


def first_sample_matters(case, windows):
    """Each period's first sample replaced by that of the period before changes the peak list."""
    expected = partition.search(windows, case.bins, case.gain_shift, case.acc_shift, case.threshold)
    stale = []
    for period, (beam_i, beam_q) in enumerate(windows):
        beam_i, beam_q = beam_i.copy(), beam_q.copy()
        if period > 0:
            beam_i[0], beam_q[0] = windows[period - 1][0][0], windows[period - 1][1][0]
        stale.append((beam_i, beam_q))
    changed = partition.search(stale, case.bins, case.gain_shift, case.acc_shift, case.threshold)
    return changed.peak_words() != expected.peak_words()


def burst_windows(case):
    length = partition.window_length(case.bins)
    windows = []
    for period in range(case.periods):
        beam_i = np.zeros(length, dtype=np.int64)
        beam_q = np.zeros(length, dtype=np.int64)
        for burst_period, reference, position, amplitude in case.bursts:
            if burst_period == period:
                beam_i[position:position + 256] += amplitude * PSS_CR[reference]
                beam_q[position:position + 256] += amplitude * PSS_CI[reference]
        windows.append((beam_i, beam_q))
    return windows


def lane_totals(held_list, acc_shift):
    """Bins whose sum saturates, and references where a sum over any lane of the word would.

    Bins are taken in order within a period, so a lane read for a later bin
    of the same word already holds its own new sum, as in the partition.
    """
    references, bins = held_list[0].shape
    shifted = [held if acc_shift == 0 else (held + (1 << (acc_shift - 1))) >> acc_shift for held in held_list]
    accumulator = shifted[0].copy()
    saturating, word_overflow = set(), set()
    for value in shifted[1:]:
        for reference in range(references):
            for bin_index in range(bins):
                word = slice(bin_index & ~3, (bin_index & ~3) + 4)
                total = accumulator[reference, bin_index] + value[reference, bin_index]
                if total > partition.ACCUMULATOR_MAX:
                    saturating.add((reference, bin_index))
                if np.any(accumulator[reference, word] + value[reference, bin_index] > partition.ACCUMULATOR_MAX):
                    word_overflow.add(reference)
                accumulator[reference, bin_index] = min(partition.ACCUMULATOR_MAX, total)
    return saturating, word_overflow


BEAM_CASES = [
    BeamCase("single", "One cell on the partition's beam, accumulated over two periods.",
             16, 2, 7, 2, 600,
             [dict(nid=301, direction=0, position=60, snr=3, phase=0.4)], 11,
             expect_peaks=[(1, 7)]),
    BeamCase("multi", "Three cells, one on each PSS reference, two of them at half-sample "
             "delays, in noise over three periods.",
             32, 3, 7, 2, 1300,
             [dict(nid=0, direction=0, position=40, snr=4, phase=1.0),
              dict(nid=4, direction=0, position=101.5, snr=4, phase=2.0),
              dict(nid=152, direction=0, position=210.5, snr=4, phase=-1.0)], 12,
             expect_peaks=[(0, 5), (1, 12), (2, 26)]),
    BeamCase("edge", "A strong cell whose peak lies between two bins and a weaker cell in "
             "the last bin of the window.",
             24, 2, 7, 2, 1100,
             [dict(nid=500, direction=0, position=87.5, snr=8, phase=0.2),
              dict(nid=91, direction=0, position=187, snr=5, phase=2.5)], 13,
             expect_peaks=[(2, 10), (1, 23)]),
    BeamCase("window1", "A one-bin window with a cell whose peak lies inside the only bin.",
             1, 2, 7, 2, 600,
             [dict(nid=33, direction=0, position=3.5, snr=4, phase=0.7)], 14,
             expect_peaks=[(0, 0)]),
    BeamCase("sat_shift0", "A strong cell in each of six periods with no accumulation shift, so "
             "the accumulator saturates.",
             16, 6, 6, 0, 20000,
             [dict(nid=100, direction=0, position=70, snr=10, phase=0.1)], 15,
             expect_peaks=[(1, 8)], expect_saturated=True),
    BeamCase("sat_shift3", "The stimulus of sat_shift0 with an accumulation shift of 3, so no "
             "accumulator saturates.",
             16, 6, 6, 3, 2500,
             [dict(nid=100, direction=0, position=70, snr=10, phase=0.1)], 15,
             expect_peaks=[(1, 8)]),
    BeamCase("workload", "The sustained run: a 64-bin window over four periods with several "
             "cells and noise.",
             64, 4, 7, 2, 2000,
             [dict(nid=17, direction=0, position=35, snr=3, phase=0.3),
              dict(nid=302, direction=0, position=180.5, snr=3, phase=1.3),
              dict(nid=44, direction=0, position=300, snr=4, phase=2.3),
              dict(nid=1000, direction=0, position=420.5, snr=3, phase=-0.3),
              dict(nid=611, direction=0, position=505, snr=3, phase=-1.3)], 16,
             expect_peaks=[(2, 4), (2, 22), (2, 37), (1, 52), (2, 63)]),
    BeamCase("window1024", "The longest window, 1,024 bins over two periods, with cells near "
             "its start, its middle and its last bin. The two periods keep the lanes busy for "
             "more than 2^18 cycles.",
             1024, 2, 7, 2, 500,
             [dict(nid=12, direction=0, position=20, snr=4, phase=0.5),
              dict(nid=400, direction=0, position=4100.5, snr=2, phase=1.5),
              dict(nid=1007, direction=0, position=8190, snr=4, phase=2.5)], 17,
             expect_peaks=[(0, 2), (1, 512), (2, 1023)]),
    BeamCase("strong", "A strong cell of one PSS reference per period, references 0, 1 and 2 in "
             "turn at 14 dB and then at 23 dB, each half a sample after a position so that the two "
             "whole-sample metrics around it are close. The metrics and max-hold values reach the "
             "upper bits of their 16-bit range.",
             16, 6, 6, 3, 4000,
             [dict(nid=nid, direction=0, position=position, snr=snr, phase=phase, periods=(period,))
              for period, (nid, position, phase, snr) in enumerate(
                  ((9, 42.5, 0.1, 14), (460, 74.5, -0.1, 14), (707, 108.5, 0.05, 14),
                   (9, 42.5, 0.1, 23), (460, 74.5, -0.1, 23), (707, 108.5, 0.05, 23)))], 18,
             expect_peaks=[(0, 5), (1, 9), (2, 13)]),
    lane_sweep_case("lanes_gain1", (0, 1), 1, 31),
    lane_sweep_case("lanes_gain3", (2, 0), 3, 32),
    lane_sweep_case("lanes_gain5", (1, 2), 5, 33),
] + [saturation_case(reference, lane) for reference in range(3) for lane in range(4)] + [
    guard_case(lane) for lane in range(4)] + [CLOSE_CASE, FIRST_SAMPLE_CASE]


def add_bare_cells(samples_i, samples_q, cells, period, win_start, seed):
    """Adds cells whose SSB holds the PSS and SSS alone to integer samples."""
    rng = np.random.default_rng(seed)
    signal = samples_i + 1j * samples_q
    for cell in cells:
        shift = int(round(4 * cell.delay))
        for index in cell.periods:
            waveform = stimulus.ssb_waveform(cell.nid1, cell.nid2, rng, pbch=False)
            start = index * period + win_start + shift
            stop = min(start + waveform.size, signal.shape[0])
            arrival = cell.amplitude * np.exp(1j * cell.phase) * waveform[:stop - start]
            signal[start:stop] += arrival[:, None] * stimulus.steering(cell.direction)[None, :]
    return (np.clip(np.rint(signal.real), -32768, 32767).astype(np.int64),
            np.clip(np.rint(signal.imag), -32768, 32767).astype(np.int64))


def beam_windows(case):
    if case.bursts:
        return burst_windows(case)
    cells, _ = make_cells(case.cells, case.scale)
    win_start = 256
    input_count = 4 * partition.window_length(case.bins)
    period = win_start + input_count + 1024
    noise = NOISE_RMS * case.scale
    if case.pbch:
        samples_i, samples_q, _ = stimulus.build(cells, period, case.periods, win_start, noise, case.seed)
    else:
        samples_i, samples_q, _ = stimulus.build([], period, case.periods, win_start, noise, case.seed)
        samples_i, samples_q = add_bare_cells(samples_i, samples_q, cells, period, win_start, case.seed)
    windows = []
    for index in range(case.periods):
        beam_i, beam_q = top.window_beams(samples_i, samples_q, index * period + win_start, input_count, 0)
        windows.append((beam_i[0], beam_q[0]))
    return windows


def write_beam_case(case, root):
    folder = root / "beam" / case.name
    folder.mkdir(parents=True, exist_ok=True)
    windows = beam_windows(case)
    result = partition.search(windows, case.bins, case.gain_shift, case.acc_shift, case.threshold)

    length = partition.window_length(case.bins)
    config = [case.bins, case.periods, case.gain_shift, case.acc_shift, case.threshold, length,
              int(result.saturated), len(result.peaks)]
    hexio.write_words(folder / "config.hex", config)
    words = np.concatenate([hexio.beam_words(beam_i, beam_q) for beam_i, beam_q in windows])
    hexio.write_words(folder / "bm_in.hex", words, digits=9)
    hexio.write_words(folder / "pk_expect.hex", result.peak_words())

    cells, snr = make_cells(case.cells, case.scale)
    found = ", ".join(f"reference {p.reference} bin {p.bin} power {p.power}" for p in result.peaks) or "none"
    carried = describe_cells(cells, snr) if len(cells) <= 8 else f"{len(cells)} cells placed as above"
    if case.bursts:
        placed = "; ".join(f"reference {reference} at position {position} in period {period}, amplitude "
                           f"{amplitude}" for period, reference, position, amplitude in case.bursts)
        source = f"The beam samples are zero apart from replica bursts of 256 samples: {placed}."
    else:
        source = (f"The beam-0 samples of a four-antenna stimulus carry {carried}, with complex Gaussian "
                  f"noise of {NOISE_RMS * case.scale:.0f} rms per antenna sample.")
    text = (f"{case.summary} {source} The window has {case.bins} bins over {case.periods} periods, with gain "
            f"shift {case.gain_shift}, accumulation shift {case.acc_shift} and threshold "
            f"{case.threshold}. The expected peak list holds {len(result.peaks)} valid entries "
            f"({found}) and the saturation flag is {int(result.saturated)}. Generated by "
            f"model/gen_cases.py" + ("" if case.bursts else f" with seed {case.seed}") + ".\n")
    (folder / "README").write_text(wrap(text))

    problems = []
    listed = {(p.reference, p.bin) for p in result.peaks}
    for reference, bin_index in case.expect_peaks:
        if not any(r == reference and abs(b - bin_index) <= 1 for r, b in listed):
            problems.append(f"no peak for reference {reference} near bin {bin_index}")
    if result.saturated != case.expect_saturated:
        problems.append(f"saturation flag {int(result.saturated)}")
    if case.bursts:
        saturating, word_overflow = lane_totals(result.held, case.acc_shift)
        if case.saturating is not None and saturating != {case.saturating}:
            problems.append(f"saturating bins {sorted(saturating)}, expected {case.saturating} alone")
        if case.word_guard and (saturating or word_overflow != {0, 1, 2}):
            problems.append(f"saturating bins {sorted(saturating)}, word overflow in {sorted(word_overflow)}")
        if case.close_whole and not close_whole_metrics(case, windows):
            problems.append(f"the whole-sample metrics of bin {CLOSE_BIN} are not close as planned")
        if case.first_sample and not first_sample_matters(case, windows):
            problems.append("the peak list does not depend on the first sample of each window")
    clipped = clipped_fraction(windows, case.bins, case.gain_shift)
    if case.scale != 1.0 and clipped > 0.01:
        problems.append(f"{100 * clipped:.1f} % of the quantized samples clipped")
    return result, problems


def clipped_fraction(windows, bins, gain_shift):
    length = partition.window_length(bins)
    clipped = 0
    for beam_i, beam_q in windows:
        quant = np.concatenate(partition.quantize(beam_i[:length], beam_q[:length], gain_shift))
        clipped += np.count_nonzero((quant == 127) | (quant == -128))
    return clipped / (2 * length * len(windows))


def lane_sources(case, result, engines):
    """(lane, reference) pairs whose metric alone is the maximum of a reported bin in a period."""
    sources = set()
    positions = 8 * case.bins
    for beam_i, beam_q in beam_windows(case):
        length = partition.window_length(case.bins)
        quant_i, quant_q = partition.quantize(beam_i[:length], beam_q[:length], case.gain_shift)
        whole = partition.metrics(quant_i, quant_q, positions)
        half = partition.metrics(*partition.half_sample(quant_i, quant_q), positions)
        for peak in result.peaks:
            span = slice(8 * peak.bin, 8 * peak.bin + 8)
            values = np.concatenate([whole[peak.reference, span], half[peak.reference, span]])
            order = np.argsort(-values, kind="stable")
            if values[order[0]] > values[order[1]]:
                sources.add(((8 * peak.bin + order[0] % 8) % engines, peak.reference))
    return sources


# ============================================================================
# Top-level cases
# ============================================================================

@dataclass
class TopCase:
    name: str
    summary: str
    bins: int
    periods: int
    cells: list
    seed: int
    threshold: int = 450
    gain: int = 0x207
    spacing: int = 1
    phase: int = 0
    offset_hz: float = 0.0
    win_start: int = 128
    stimulus_periods: int = None
    expect_nids: list = field(default_factory=list)


SSB_PERIOD_CELLS = [dict(nid=909, direction=3, position=50, snr=3, phase=0.5, periods=(1, 5, 9)),
                    dict(nid=517, direction=3, position=106, snr=3, phase=0.8, periods=(1, 5, 9))]

TOP_CASES = [
    TopCase("basic", "One cell on beam 1 in a 16-bin window over two search periods.",
            16, 2, [dict(nid=301, direction=1, position=60, snr=3, phase=0.4)], 21,
            expect_nids=[301]),
    TopCase("offset1", "One cell whose SSB lies one raster step (1.44 MHz) above the carrier, "
            "brought to DC by the NCO.",
            16, 2, [dict(nid=722, direction=2, position=77.5, snr=3, phase=1.2, offset_hz=1.44e6)], 22,
            offset_hz=1.44e6, expect_nids=[722]),
    TopCase("offset3", "Two cells whose SSBs lie three raster steps (4.32 MHz) above the carrier.",
            16, 2, [dict(nid=35, direction=0, position=30, snr=4, phase=0.3, offset_hz=4.32e6),
                    dict(nid=868, direction=3, position=101.5, snr=1, phase=2.1, offset_hz=4.32e6)], 23,
            offset_hz=4.32e6, expect_nids=[35, 868]),
    TopCase("lowsnr", "A weak cell at low SNR, found by accumulating eight search periods, and a "
            "weaker cell of the next N_ID_2 in the first bin, both on beam 1.",
            8, 8, [dict(nid=514, direction=1, position=37.5, snr=-8, phase=0.9),
                   dict(nid=158, direction=1, position=4, snr=-9, phase=1.0)], 24,
            threshold=800, gain=0x206, expect_nids=[514, 158]),
    TopCase("beams", "A strong cell whose peak lies on a bin edge and between beams 0 and 1, "
            "and a weaker cell of another N_ID_2 one bin later on beam 2.",
            16, 2, [dict(nid=150, direction=0.5, position=63.5, snr=8, phase=0.6),
                    dict(nid=253, direction=2, position=72, snr=2, phase=1.7)], 25,
            expect_nids=[150, 253]),
    TopCase("ssb_period", "SSBs of two cells on beam 3 in every fourth TDD period, searched with "
            "SPACING 4 and the matching PHASE 1. The cell of N_ID_2 1 lies in bin 13, the second bin "
            "of its accumulator word.",
            16, 2, SSB_PERIOD_CELLS, 26,
            spacing=4, phase=1, stimulus_periods=12, expect_nids=[909, 517]),
    TopCase("ssb_phase_wrong", "The stimulus of ssb_period searched with PHASE 2, so every search "
            "and capture period holds noise alone.",
            16, 2, SSB_PERIOD_CELLS, 26,
            spacing=4, phase=2, stimulus_periods=12, expect_nids=[]),
    TopCase("last_bin", "One cell in the last bin of a 16-bin window.",
            16, 2, [dict(nid=77, direction=1, position=126, snr=3, phase=2.2)], 27,
            expect_nids=[77]),
    TopCase("one_bin", "A one-bin window at the smallest WIN_START, with a cell whose PSS "
            "begins before the window.",
            1, 2, [dict(nid=1001, direction=2, position=4, snr=4, phase=1.4)], 28,
            win_start=64, expect_nids=[1001]),
    TopCase("phase90", "One cell with a carrier phase step of 90 degrees between its PSS and "
            "SSS symbols.",
            16, 2, [dict(nid=460, direction=0, position=44.5, snr=3, phase=0.8, sss_phase=np.pi / 2)], 29,
            expect_nids=[460]),
    TopCase("fine_offset", "One cell 24 kHz below the carrier, received over two paths 53.5 "
            "samples apart on beam 2. The NCO phase advances by 0.8 table steps per input sample, so "
            "every window passes every entry of the cosine and sine table. The early path lies in "
            "bin 1, next to bin 0, and both paths give the same cell ID, which is written once.",
            16, 2, [dict(nid=582, direction=2, position=12.5, snr=4, phase=-0.7, offset_hz=-24e3),
                    dict(nid=582, direction=2, position=66, snr=2, phase=1.1, offset_hz=-24e3)], 30,
            offset_hz=-24e3, expect_nids=[582]),
]


def top_registers(case):
    period = case.win_start + 32 * case.bins + 4272
    return {
        "TDD_PERIOD": period - 1,
        "WIN_START":  case.win_start,
        "BINS":       case.bins,
        "PERIODS":    case.periods,
        "SPACING":    case.phase << 8 | case.spacing,
        "NCO_FREQ":   nco.frequency_word(case.offset_hz),
        "GAIN":       case.gain,
        "THRESHOLD":  case.threshold,
        "IRQ_ENABLE": 1,
    }


def write_top_case(case, root):
    folder = root / "top" / case.name
    folder.mkdir(parents=True, exist_ok=True)
    registers = top_registers(case)
    settings = top.Settings.from_registers(registers)
    _, capture_period = top.schedule(settings)
    period_count = case.stimulus_periods or capture_period + 2

    cells, snr = make_cells(case.cells)
    samples_i, samples_q, strobe = stimulus.build(cells, settings.period, period_count, case.win_start,
                                                  NOISE_RMS, case.seed)
    result = top.run(samples_i, samples_q, strobe, registers)

    writes = [word for pair in top.register_writes(registers) for word in pair]
    hexio.write_words(folder / "regs.hex", writes)
    hexio.write_samples(folder / "smp_in.hex", samples_i, samples_q, strobe)
    hexio.write_words(folder / "results_expect.hex", [len(result.records)] + result.result_words())

    found = "; ".join(
        f"N_ID {r.nid} on beam {r.beam} at bin {r.bin}, PSS power {r.pss_power}, ratio {r.ratio}"
        for r in result.records) or "none"
    text = (f"{case.summary} The stimulus holds {describe_cells(cells, snr)}, with complex Gaussian "
            f"noise of {NOISE_RMS:.0f} rms per antenna sample, over {period_count} TDD periods of "
            f"{settings.period} input samples. The search uses {settings.bins} bins, {settings.periods} "
            f"search periods (TDD periods {', '.join(str(p) for p in result.search_periods)}) and "
            f"captures in TDD period {capture_period}, with GAIN 0x{case.gain:03x} and THRESHOLD "
            f"{case.threshold}. The model gives {len(result.candidates)} candidates and "
            f"{len(result.records)} records ({found}). Generated by model/gen_cases.py with seed "
            f"{case.seed}.\n")
    (folder / "README").write_text(wrap(text))

    problems = []
    nids = [record.nid for record in result.records]
    if sorted(nids) != sorted(case.expect_nids):
        problems.append(f"records {nids}, expected {case.expect_nids}")
    if len(result.candidates) > 3:
        problems.append(f"{len(result.candidates)} candidates")
    return result, problems


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the partition and top-level test cases.")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    arguments = parser.parse_args()

    failures = 0
    engines = lag_engines()
    lanes_seen = set()
    lane_cases = 0
    for case in BEAM_CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        result, problems = write_beam_case(case, arguments.out)
        peaks = " ".join(f"{p.reference}/{p.bin}/{p.power}" for p in result.peaks)
        print(f"beam/{case.name:16s} sat {int(result.saturated)}  peaks {peaks}")
        if case.name.startswith("lanes_"):
            lanes_seen |= lane_sources(case, result, engines)
            lane_cases += 1
        for problem in problems:
            print(f"  FAIL {problem}")
        failures += len(problems)

    # Every lane of every reference must give a reported maximum in some lane case
    if lane_cases == sum(case.name.startswith("lanes_") for case in BEAM_CASES):
        missing = [(lane, reference) for reference in range(3) for lane in range(engines)
                   if (lane, reference) not in lanes_seen]
        print(f"lane sweep: {3 * engines - len(missing)} of {3 * engines} lanes give a reported maximum "
              f"(LAG_ENGINES {engines})")
        if missing:
            print(f"  FAIL lanes without a reported maximum: {missing}")
            failures += 1

    for case in TOP_CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        result, problems = write_top_case(case, arguments.out)
        candidates = " ".join(f"b{c.beam}/r{c.reference}/{c.bin}/{c.power}" for c in result.candidates)
        records = " ".join(f"{r.nid}:{r.ratio}" for r in result.records)
        print(f"top/{case.name:17s} candidates {candidates or '-'}  records {records or '-'}")
        for problem in problems:
            print(f"  FAIL {problem}")
        failures += len(problems)

    if failures:
        print(f"{failures} case checks failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
