#!/usr/bin/env python3
# ============================================================================
# sweep_ident.py
# Identification rate against SNR per subcarrier
# ============================================================================

import argparse
import os
import pathlib
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from rim import stimulus, top  # noqa: E402
from rim.stimulus import Cell  # noqa: E402

NOISE_RMS = 2000 * np.sqrt(2)
BINS = 8
WIN_START = 128
ARRIVAL_LAG = stimulus.CYCLIC_PREFIX + 1.5


def registers(periods, threshold):
    period = WIN_START + 32 * BINS + 4272
    return {
        "TDD_PERIOD": period - 1,
        "WIN_START":  WIN_START,
        "BINS":       BINS,
        "PERIODS":    periods,
        "SPACING":    1,
        "NCO_FREQ":   0,
        "GAIN":       0x206,
        "THRESHOLD":  threshold,
    }


def trial(snr_db, periods, threshold, seed):
    rng = np.random.default_rng(seed)
    nid = int(rng.integers(0, 1008))
    position = float(rng.integers(16, 8 * BINS - 4)) + 0.5 * int(rng.integers(0, 2))
    cells = []
    if snr_db is not None:
        cells.append(Cell(nid=nid, direction=int(rng.integers(0, 4)), delay=position - ARRIVAL_LAG,
                          amplitude=NOISE_RMS * np.sqrt(10 ** (snr_db / 10) / 1024),
                          phase=float(rng.uniform(0, 2 * np.pi))))
    settings = registers(periods, threshold)
    period = settings["TDD_PERIOD"] + 1
    samples_i, samples_q, strobe = stimulus.build(cells, period, periods + 2, WIN_START, NOISE_RMS, seed)
    result = top.run(samples_i, samples_q, strobe, settings)

    expected_bin = int(position // 8)
    detected = any(c.reference == nid % 3 and abs(c.bin - expected_bin) <= 1 for c in result.candidates)
    correct = [r for r in result.records if r.nid == nid and abs(r.bin - expected_bin) <= 1]
    false = [r.ratio for r in result.records if r.nid != nid]
    noise_peak = max(int(part.accumulator.max()) for part in result.partitions)
    return detected, bool(correct), false, correct[0].ratio if correct else None, noise_peak


def main():
    parser = argparse.ArgumentParser(description="Identification rate against SNR per subcarrier.")
    parser.add_argument("--trials", type=int, default=24)
    parser.add_argument("--periods", type=int, default=16)
    parser.add_argument("--threshold", type=int, default=1000)
    parser.add_argument("--low", type=float, default=-20.0)
    parser.add_argument("--high", type=float, default=0.0)
    parser.add_argument("--step", type=float, default=2.0)
    arguments = parser.parse_args()
    started = time.monotonic()

    noise_peaks = [trial(None, arguments.periods, arguments.threshold, 9000 + index)[4]
                   for index in range(arguments.trials)]
    print(f"bins {BINS}, {arguments.periods} search periods, GAIN 0x206, THRESHOLD {arguments.threshold}, "
          f"{arguments.trials} trials per point")
    print(f"noise alone: largest accumulated bin {max(noise_peaks)}, median {int(np.median(noise_peaks))}")
    print()
    print(f"{'SNR dB':>7} {'PSS found':>10} {'identified':>11} {'median ratio':>13} {'false records':>14} "
          f"{'largest false ratio':>20}")

    for snr_db in np.arange(arguments.low, arguments.high + 1e-9, arguments.step):
        outcomes = [trial(float(snr_db), arguments.periods, arguments.threshold, 1000 * int(snr_db + 100) + index)
                    for index in range(arguments.trials)]
        found = sum(outcome[0] for outcome in outcomes)
        identified = sum(outcome[1] for outcome in outcomes)
        false = [ratio for outcome in outcomes for ratio in outcome[2]]
        ratios = [outcome[3] for outcome in outcomes if outcome[3] is not None]
        ratio = f"{np.median(ratios) / 16:.2f}" if ratios else "-"
        largest_false = f"{max(false) / 16:.2f}" if false else "-"
        print(f"{snr_db:7.1f} {found:>6d}/{arguments.trials:<3d} {identified:>7d}/{arguments.trials:<3d} "
              f"{ratio:>13} {len(false):>14d} {largest_false:>20}")

    print()
    print(f"run time {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
