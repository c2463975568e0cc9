#!/usr/bin/env python3
# ============================================================================
# run_model.py
# Runs the model on a test case folder
# ============================================================================

import argparse
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np  # noqa: E402

from rim import hexio, partition, top  # noqa: E402


def run_beam(folder):
    bins, periods, gain_shift, acc_shift, threshold, length, saturated, count = hexio.read_words(folder / "config.hex")
    words = hexio.read_words(folder / "bm_in.hex")
    if len(words) != periods * length:
        raise ValueError(f"bm_in.hex has {len(words)} lines, expected {periods * length}")
    beam_i, beam_q = hexio.split_beam(words)
    windows = [(beam_i[p * length:(p + 1) * length], beam_q[p * length:(p + 1) * length]) for p in range(periods)]
    result = partition.search(windows, bins, gain_shift, acc_shift, threshold)

    for peak in result.peaks:
        print(f"peak  reference {peak.reference}  bin {peak.bin:4d}  power {peak.power}")
    print(f"saturated {int(result.saturated)}")

    expected = hexio.read_words(folder / "pk_expect.hex")
    mismatches = []
    if result.peak_words() != expected:
        mismatches.append("peak list differs from pk_expect.hex")
    if int(result.saturated) != saturated:
        mismatches.append("saturation flag differs from config.hex")
    if len(result.peaks) != count:
        mismatches.append("valid entry count differs from config.hex")
    return mismatches


def run_top(folder):
    writes = hexio.read_words(folder / "regs.hex")
    names = {address: name for name, address in top.ADDRESS.items()}
    registers = {names[address]: value for address, value in zip(writes[0::2], writes[1::2])}
    samples_i, samples_q, strobe = hexio.read_samples(folder / "smp_in.hex")
    result = top.run(samples_i, samples_q, strobe, registers)

    for beam, part in enumerate(result.partitions):
        for peak in part.peaks:
            print(f"peak       beam {beam}  reference {peak.reference}  bin {peak.bin:4d}  power {peak.power}")
    for number, (candidate, identity) in enumerate(zip(result.candidates, result.identities)):
        print(f"candidate  {number}  beam {candidate.beam}  reference {candidate.reference}  "
              f"bin {candidate.bin:4d}  power {candidate.power}  N_ID_1 {identity.nid1}  ratio {identity.ratio}")
    for record in result.records:
        print("record     " + " ".join(f"{word:08x}" for word in record.words()))

    expected = hexio.read_words(folder / "results_expect.hex")
    words = [len(result.records)] + result.result_words()
    return [] if words == expected else ["records differ from results_expect.hex"]


def main():
    parser = argparse.ArgumentParser(description="Run the model on test case folders and compare.")
    parser.add_argument("folders", nargs="+", type=pathlib.Path,
                        help="case folders under tests/cases/beam or tests/cases/top")
    arguments = parser.parse_args()

    failures = 0
    for folder in arguments.folders:
        print(f"== {folder}")
        kind = "beam" if (folder / "config.hex").exists() else "top"
        try:
            mismatches = run_beam(folder) if kind == "beam" else run_top(folder)
        except (OSError, ValueError, KeyError) as error:
            mismatches = [f"cannot run: {error}"]
        for mismatch in mismatches:
            print(f"FAIL {mismatch}")
        failures += bool(mismatches)
    print(f"{len(arguments.folders) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
